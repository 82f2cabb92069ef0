# ============================================================================
# power_own.tcl    power of one level from its workload activity
# ============================================================================

# Exit status: 0 when the run is whole, 1 when the parasitics or the
# activity leave out part of the design, 2 when the run cannot be made.
proc stop {text} {
  puts "power_own: $text"
  exit 2
}

set faults 0

proc fault {text} {
  incr ::faults
  puts "FAULT $text"
}

foreach name {POWER_LEVEL POWER_MODE POWER_PERIOD_PS POWER_NETLISTS POWER_LIBS POWER_SDC
              POWER_SPEFS POWER_ACTIVITY POWER_JSON POWER_MIN_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level      $::env(POWER_LEVEL)
set mode       $::env(POWER_MODE)
set period     $::env(POWER_PERIOD_PS)
set partitions {}
if {[info exists ::env(POWER_PARTITIONS)]} {
  set partitions $::env(POWER_PARTITIONS)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(POWER_LIBS) {
  if {![file readable $lib]} {
    stop "$lib is missing"
  }
  if {[catch {read_liberty $lib} message]} {
    stop "$lib: $message"
  }
}

foreach netlist $::env(POWER_NETLISTS) {
  if {![file readable $netlist]} {
    stop "$netlist is missing"
  }
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes $level} message] || !$message} {
  stop "$level does not link: $message"
}
foreach instance $partitions {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || ![get_property $found is_hierarchical]} {
    stop "partition instance $instance is not a netlist of its own"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the clock edge, not from the mean arrival at
# the registers: that arrival takes a full timing run at the top (about a
# minute), and port delays change no power. The clocks are propagated.
if {![file readable $::env(POWER_SDC)]} {
  stop "$::env(POWER_SDC) is missing"
}
set ::clock_tree_built 0
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  stop "$::env(POWER_SDC): $message"
}
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  stop "$::env(POWER_SDC) defines no clock clk"
}
set clock_period [sta::time_sta_ui [[lindex $clock 0] period]]
if {abs($clock_period - $period) > 0.01} {
  stop [format "clk has a period of %.1f ps in %s, the mode's is %s ps" \
          $clock_period $::env(POWER_SDC) $period]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's file goes first. A partition's file then joins its port nets
# to the top's nets, which the top's file would replace if read after it.
set spefs [dict create]
foreach entry $::env(POWER_SPEFS) {
  if {[scan $entry {%[^=]=%s} instance spef] != 2} {
    stop "parasitics entry $entry is not INSTANCE=FILE"
  }
  if {![file readable $spef]} {
    stop "$spef is missing"
  }
  dict set spefs $instance $spef
}
foreach instance [concat top $partitions] {
  if {![dict exists $spefs $instance]} {
    stop "no parasitics for $instance"
  }
}
foreach instance [concat top [lsort [dict keys [dict remove $spefs top]]]] {
  set spef [dict get $spefs $instance]
  if {$instance eq "top"} {
    set status [catch {read_spef $spef} message]
  } else {
    set status [catch {read_spef -path $instance $spef} message]
  }
  if {$status} {
    stop "$spef: $message"
  }
}

# A driver whose net reaches no load is let pass: it switches nothing.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [sta::find_port $name]
    if {$port eq "NULL"} {
      stop "driver $name of the annotation report is not found"
    }
    set pin [sta::get_port_pin $port]
  }
  set count 0
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr count
    }
    foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
      incr count
    }
  }
  return $count
}

# A pin whose net holds some other pin, of a cell or a port
proc connected {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return [expr {[sta::find_port $name] ne "NULL"}]
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      return 1
    }
  }
  return 0
}

sta::with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set section ""
set counts {}
set bare {}
set partial {}
set unloaded 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count part]} {
    set section [expr {$part eq "" ? "bare" : "partial"}]
    lappend counts $count
  } elseif {$section eq "partial" && [regexp {^  (\S.*)$} $line -> load]} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
    if {$section eq "partial"} {
      lappend partial $driver
    } elseif {[load_count $driver]} {
      lappend bare $driver
    } else {
      incr unloaded
    }
  } elseif {[string trim $line] ne ""} {
    stop "annotation report line '$line' is not understood"
  }
}
if {[llength $counts] != 2} {
  stop "the parasitics annotation report has [llength $counts] of its 2 sections"
}
puts [format "PARASITICS %s %d loaded nets without parasitics, %d with loads left out, %d unloaded let pass" \
        $level [llength $bare] [llength $partial] $unloaded]
foreach driver [lrange $bare 0 9] {
  fault "parasitics, the net of $driver has none"
}
foreach driver [lrange $partial 0 9] {
  fault "parasitics, the net of $driver leaves out loads"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
if {![file readable $::env(POWER_ACTIVITY)]} {
  stop "$::env(POWER_ACTIVITY) is missing"
}
if {[catch {read_saif -scope $level $::env(POWER_ACTIVITY)} message]} {
  stop "$::env(POWER_ACTIVITY): $message"
}
# A pin on no net, such as a spare cell's output, has no activity to take.
sta::with_output_to_variable text [list report_activity_annotation -report_unannotated]
set counts [dict create]
set listed 0
set unconnected 0
set bare {}
foreach line [split $text \n] {
  if {[regexp {^(saif|unannotated)\s+(\d+)$} $line -> key count]} {
    if {![dict exists $counts $key]} {
      dict set counts $key $count
    }
  } elseif {$line eq "Unannotated pins:" || [regexp {^Annotated \d+ pin activities\.$} $line]} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    incr listed
    if {[connected $name]} {
      lappend bare $name
    } else {
      incr unconnected
    }
  } elseif {[string trim $line] ne ""} {
    stop "activity annotation report line '$line' is not understood"
  }
}
if {![dict exists $counts saif]} {
  dict set counts saif 0
}
if {![dict exists $counts unannotated] || $listed != [dict get $counts unannotated]} {
  stop "the activity annotation report does not list what it counts"
}
set annotated [dict get $counts saif]
set pins      [expr {$annotated + [llength $bare]}]
set share     [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "ANNOTATED %s %d of %d connected pins (%.3f %%), %d pins on no net" \
        $level $annotated $pins $share $unconnected]
foreach name [lrange $bare 0 9] {
  puts "  no activity: $name"
}
if {$share < $::env(POWER_MIN_PINS)} {
  fault [format "activity, %.3f %% of the connected pins, below %s %%" $share $::env(POWER_MIN_PINS)]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# design_power gives internal, switching, leakage and total of the design,
# then of its sequential, combinational, clock, macro and pad cells, in W.
set scene  [lindex [sta::scenes] 0]
set design [sta::design_power $scene]
if {[llength $design] != 24} {
  stop "design_power gave [llength $design] values"
}

# Every leaf cell goes to the group that report_power gives it, and to
# the top or the partition instance that holds it. The sums must come to
# the design's groups, or the grouping is not report_power's.
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

proc group_of {cell} {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    return memories
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs]} {
    set clocked 1
    foreach pin $outputs {
      if {![sta::is_clock $pin]} {
        set clocked 0
        break
      }
    }
    if {$clocked} {
      return "clock network"
    }
  }
  if {[dict exists $::register_cells [get_full_name $cell]]} {
    return registers
  }
  return combinational
}

set groups     {memories registers "clock network" combinational}
set parts      {internal switching leakage total}
set owners     [concat top $partitions]
set sums       [dict create]
set allowances [dict create]
foreach owner $owners {
  foreach group $groups {
    dict set sums $owner $group {0.0 0.0 0.0 0.0}
  }
  dict set allowances $owner 0.0
}

set milliwatts_of_macro [dict create]
set allowance_entries {}
if {[info exists ::env(POWER_MACRO_MW)]} {
  set allowance_entries $::env(POWER_MACRO_MW)
}
foreach entry $allowance_entries {
  if {[scan $entry {%[^=]=%f} macro milliwatts] != 2} {
    stop "memory allowance $entry is not CELL=MW"
  }
  dict set milliwatts_of_macro $macro $milliwatts
}

foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name  [get_full_name $cell]
  set owner top
  foreach instance $partitions {
    if {[string match "$instance/*" $name]} {
      set owner $instance
    }
  }
  set group [group_of $cell]
  set power [sta::instance_power $cell $scene]
  set sum   [dict get $sums $owner $group]
  dict set sums $owner $group [lmap value $sum add $power {expr {$value + 1000.0 * $add}}]

  # Each memory macro adds the power that the specification gives it
  # beside its Liberty figure.
  set reference [get_property $cell ref_name]
  if {[dict exists $milliwatts_of_macro $reference]} {
    dict set allowances $owner [expr {[dict get $allowances $owner] + [dict get $milliwatts_of_macro $reference]}]
  }
}

set report_groups {memories macro registers sequential "clock network" clock combinational combinational}
set report_index  {total 0 sequential 1 combinational 2 clock 3 macro 4 pad 5}
foreach {group reported} $report_groups {
  set index [dict get $report_index $reported]
  foreach part $parts position {0 1 2 3} {
    set ours 0.0
    foreach owner $owners {
      set ours [expr {$ours + [lindex [dict get $sums $owner $group] $position]}]
    }
    set theirs [expr {1000.0 * [lindex $design [expr {4 * $index + $position}]]}]
    if {abs($ours - $theirs) > 1e-6 + 1e-4 * abs($theirs)} {
      stop [format "%s %s: %.6f mW over the cells, report_power gives %.6f mW" $group $part $ours $theirs]
    }
  }
}
if {[lindex $design 20] + [lindex $design 21] + [lindex $design 22] != 0.0} {
  stop "report_power gives power to pad cells"
}

proc owner_figure {owner part} {
  set total 0.0
  set position [lsearch $::parts $part]
  foreach group $::groups {
    set total [expr {$total + [lindex [dict get $::sums $owner $group] $position]}]
  }
  return $total
}

# The activity's window is the SAIF duration.
set window_ns ""
set activity [open $::env(POWER_ACTIVITY)]
while {[gets $activity line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    set window_ns [expr {$duration / 1000.0}]
    break
  }
}
close $activity
if {$window_ns eq ""} {
  stop "$::env(POWER_ACTIVITY) gives no duration"
}

proc json_object {values} {
  set entries {}
  dict for {key value} $values {
    lappend entries [format {"%s": %s} $key $value]
  }
  return "{[join $entries {, }]}"
}

proc owner_json {owner} {
  set parts [dict create]
  foreach part {internal switching leakage} {
    dict set parts $part [format %.6f [owner_figure $owner $part]]
  }
  set groups [dict create]
  foreach group $::groups {
    dict set groups $group [format %.6f [lindex [dict get $::sums $owner $group] 3]]
  }
  return [format {"total": %.6f, "allowance": %.6f, "parts": %s, "groups": %s} \
            [owner_figure $owner total] [dict get $::allowances $owner] \
            [json_object $parts] [json_object $groups]]
}

# Partition copies by module, for the block total
set copies [dict create]
foreach instance $partitions {
  dict incr copies [get_property [get_cells $instance] ref_name]
}

foreach owner $owners {
  puts [format "POWER %s %s %s total %.3f mW, internal %.3f, switching %.3f, leakage %.3f, memory allowance %.3f" \
          $level $mode $owner [owner_figure $owner total] [owner_figure $owner internal] \
          [owner_figure $owner switching] [owner_figure $owner leakage] [dict get $allowances $owner]]
}

set json [open $::env(POWER_JSON) w]
puts $json "{"
puts $json [format {  "level": "%s", "mode": "%s", "period_ps": %s, "window_ns": %s,} \
              $level $mode $period $window_ns]
puts $json "  [owner_json top],"
puts $json "  \"partitions\": [json_object $copies],"
set entries {}
foreach instance $partitions {
  set module [get_property [get_cells $instance] ref_name]
  lappend entries "\"$instance\": {\"module\": \"$module\", [owner_json $instance]}"
}
puts $json "  \"in_this_run\": {[join $entries {, }]},"
puts $json [format {  "annotated_pins": %d, "pins": %d, "faults": %d} $annotated $pins $faults]
puts $json "}"
close $json

puts "power_own: $level $mode, $faults faults"
exit [expr {$faults ? 1 : 0}]
