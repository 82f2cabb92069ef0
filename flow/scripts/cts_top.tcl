# ============================================================================
# cts_top.tcl    partition clock pins in step with the top's registers
# ============================================================================

# Every branch of the trunk ends at one target arrival at the slow corner:
# the latest branch's. A partition's registers are reached at its pin's
# arrival plus the insertion that its slow view gives (min_ and
# max_clock_tree_path); a register group of the top's at the median of its
# registers. Delay buffers go in front of each earlier branch's buffer.
# Arrivals are the middle of early and late, rising edge, by placement
# estimates. The constraints and repair follow in cts_post.tcl.
#
# The flow sources this file inside a procedure, so what the procedures
# share is global.
set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set ::delay_cell  BUFx2_ASAP7_75t_R
set ::tolerance   8.0
set ::max_buffers 16

proc clock_arrival { pin { clock clk } { scene slow } } {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if { ![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Middle of a view's insertion at its clock pin, rising edge, at a slew
proc view_insertion { lib_file slew } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set indexes [dict create]
  foreach { match name index } [regexp -all -inline \
      {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set indexes $name [split $index ,]
  }
  set pin [string range $text [string first {pin("clk")} $text] end]
  set total 0.0
  foreach type { min_clock_tree_path max_clock_tree_path } {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $type]
    regexp $pattern $pin -> template values
    set index  [dict get $indexes $template]
    set values [split $values ,]
    set value  [lindex $values end]
    for { set i 1 } { $i < [llength $index] } { incr i } {
      if { $slew <= [lindex $index $i] } {
        set x0 [lindex $index [expr { $i - 1 }]]
        set y0 [lindex $values [expr { $i - 1 }]]
        set value [expr { $y0 + ([lindex $values $i] - $y0) * ($slew - $x0) \
                                / ([lindex $index $i] - $x0) }]
        break
      }
    }
    set total [expr { $total + $value }]
  }
  return [expr { $total / 2.0 }]
}

# ----------------------------------------------------------------------------
# Branch arrivals
# ----------------------------------------------------------------------------
set ::views [dict create]
foreach lib_file $::env(ADDITIONAL_LIBS) {
  dict set ::views [file rootname [file tail $lib_file]] $lib_file
}

# Delay buffers in front of pins, beside a place, until the arrival that the
# script gives comes within the tolerance of the target
# A buffer that leaves the arrival past the target by more than the
# tolerance is taken out again: on the long branches to slices 1 and 2 one
# buffer added 33 ps and left them 21 ps late, and with a buffer kept 8.8
# ps past the target slice 2's port registers came 39.5 ps after the
# others' mean once routed, against 30 ps allowed.
proc delay_pin { pins location name measure } {
  set added 0
  while { 1 } {
    set arrival [uplevel #0 $measure]
    if { $::target - $arrival <= $::tolerance || $added >= $::max_buffers } {
      return [list $arrival $added]
    }
    set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins $pins -location $location \
                  -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    estimate_parasitics -placement
    set after [uplevel #0 $measure]
    if { $after - $::target > $::tolerance } {
      remove_buffers [list [get_name $buffer]]
      estimate_parasitics -placement
      return [list $arrival $added]
    }
    incr added
  }
}

proc median { values } {
  if { [llength $values] == 0 } {
    return ""
  }
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Arrival at a branch's registers, at a corner
proc branch_arrival { net clock scene } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set first [lindex $sinks 0]
  if { [[[$first getInst] getMaster] isBlock] } {
    return [partition_arrival [[$first getInst] getName] $scene]
  }
  set arrivals {}
  foreach net [branch_leaf_nets $net] {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
        set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/CLK] $clock $scene]
        if { $arrival ne "" } {
          lappend arrivals $arrival
        }
      }
    }
  }
  return [median $arrivals]
}

# Arrival at a partition's registers: its pin's and its view's insertion
proc partition_arrival { name scene } {
  set pin    [get_pins $name/clk]
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set lib    [string map [list _slow.lib _$scene.lib] [dict get $::views "[$master getName]_slow"]]
  set slew   [get_property $pin slew_max_rise]
  return [expr { [clock_arrival $pin clk $scene] + [view_insertion $lib $slew] }]
}

# Nets below a branch, the tree builder's buffers and the clock gates
# included
proc branch_leaf_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] getName] ne "" &&
         [regexp {^BUF|^INV|^ICG} [[$inst getMaster] getName]] } {
      set output [$inst getFirstOutput]
      if { [$output getNet] ne "NULL" } {
        lappend nets {*}[branch_leaf_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Branches: the partitions' buffers, the top's groups and the slave's
set branches {}
foreach item $::clock_branches {
  lassign $item name inst iterm
  if { [regexp {^(clk_(u_|ingest|query|datapath|control|spare)|axil_slave)} $name] } {
    set clock [expr { [string match axil* $name] ? "axil_clk" : "clk" }]
    lappend branches [list $name $inst $clock]
  }
}

set arrivals [dict create]
foreach item $branches {
  lassign $item name inst clock
  set net [[[ord::get_db_block] findInst $inst] getFirstOutput]
  dict set arrivals $name [branch_arrival [$net getNet] $clock slow]
}
set ::target [tcl::mathfunc::max {*}[dict values $arrivals]]
utl::report [format "Clock target %.1f ps at the slow corner" $::target]

# ----------------------------------------------------------------------------
# Delay in front of the earlier branches
# ----------------------------------------------------------------------------
foreach item $branches {
  lassign $item name inst clock
  set odb_inst [$block findInst $inst]
  set net      [[$odb_inst getFirstOutput] getNet]
  set location [list [expr { [lindex [$odb_inst getLocation] 0] / double($dbu) }] \
                     [expr { [lindex [$odb_inst getLocation] 1] / double($dbu) }]]
  lassign [delay_pin [list [get_pins $inst/A]] $location ${name} \
             [list branch_arrival $net $clock slow]] arrival added
  set fast [branch_arrival $net $clock fast]
  utl::report [format "%-14s slow %6.1f ps, fast %6.1f ps, %d delay buffers" \
                 $name $arrival $fast $added]
}

# ----------------------------------------------------------------------------
# Delay in front of early clock gates
# ----------------------------------------------------------------------------
# A gate of few registers has no tree of its own, so its registers come a
# buffer or more ahead of the others of its branch (out_buffer's count by
# 38 ps). Such a gate's clock pin gets delay buffers as a branch does.
set early 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set clock clk
  if { [clock_arrival [get_pins [$inst getName]/CLK] clk slow] eq "" } {
    set clock axil_clk
  }
  set arrival [branch_arrival $net $clock slow]
  if { $arrival eq "" || $::target - $arrival <= 2 * $::tolerance } {
    continue
  }
  set location [list [expr { [lindex [$inst getLocation] 0] / double($dbu) }] \
                     [expr { [lindex [$inst getLocation] 1] / double($dbu) }]]
  incr early
  lassign [delay_pin [list [get_pins [$inst getName]/CLK]] $location gate_$early \
             [list branch_arrival $net $clock slow]] after added
  utl::report [format "%-14s slow %6.1f to %6.1f ps, %d delay buffers" [$inst getName] $arrival $after $added]
}
utl::report "Early clock gates given delay: $early"

source $::env(FLOW_SCRIPTS)/cts_post.tcl

# ----------------------------------------------------------------------------
# Hold between clk and axil_clk
# ----------------------------------------------------------------------------
# A path between the two clocks often holds a single gate, and the routed
# leaves of the two trees can end 40 ps apart at the fast corner where the
# placement estimate showed none. These paths get their hold repaired to
# 20 ps more than the others, so that axil_clk keeps an offset of about
# 20 ps either way at the pins (integration notes).
set crossing_hold 30
set_clock_uncertainty -hold $crossing_hold -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold $crossing_hold -from [get_clocks axil_clk] -to [get_clocks clk]
estimate_parasitics -placement
set delay_cells [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# The sign-off constraints hold these paths to the common 10 ps again.
set_clock_uncertainty -hold 10 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 10 -from [get_clocks axil_clk] -to [get_clocks clk]
report_worst_slack -min

# ----------------------------------------------------------------------------
# Scan enable of the spare flip-flops
# ----------------------------------------------------------------------------
# The spare flip-flops join scan_en on the port's own net and are held from
# the tree on. Repair buffers that net for the other flip-flops and can
# leave the spares on the bare net, whose slew then reaches 1 ns. Each one
# moves to the scan-enable net of the nearest other flip-flop, and the
# buffer that drives that net is held as well.
set scan_net [$block findNet scan_en]
set scan_flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if { $enable ne "NULL" && ![string match spare_* [$inst getName]] &&
       [$enable getNet] ne "NULL" && [$enable getNet] ne $scan_net } {
    lappend scan_flops $enable
  }
}
set moved 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if { ![string match spare_* [$inst getName]] || $enable eq "NULL" || [$enable getNet] ne $scan_net } {
    continue
  }
  lassign [$inst getLocation] x y
  set best     NULL
  set distance inf
  foreach other $scan_flops {
    lassign [[$other getInst] getLocation] ox oy
    set d [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $d < $distance } {
      set distance $d
      set best     [$other getNet]
    }
  }
  $inst setDoNotTouch 0
  $enable disconnect
  $enable connect $best
  $inst setDoNotTouch 1
  foreach pin [$best getITerms] {
    if { [$pin isOutputSignal] } {
      [$pin getInst] setDoNotTouch 1
    }
  }
  incr moved
}
utl::report "Spare flip-flops moved off the scan_en port net: $moved"
