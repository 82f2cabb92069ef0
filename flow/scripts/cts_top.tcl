# ============================================================================
# cts_top.tcl    partition clock pins in step with the top's registers
# ============================================================================

# Each partition clocks its registers through a tree of its own, whose
# insertion its slow view gives (min_ and max_clock_tree_path). The tree
# builder can leave a partition's registers well ahead of the top's own:
# delay buffers in front of its clock pin then bring them to the median
# arrival of the top's registers, and buffers at the root of axil_clk bring
# that tree there too. Arrivals are the middle of early and late, rising
# edge, slow corner, by placement estimates, which routing moves by some
# 30 ps. A leaf group of the top's own registers, so moved, ended later than
# its ports' hold allowed, so the top's tree stays as it was built. The
# constraints and repair follow in cts_post.tcl.
#
# The flow sources this file inside a procedure, so what the procedures
# share is global.
set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set ::delay_cell  BUFx4_ASAP7_75t_R
set ::tolerance   17.0
set ::max_buffers 10

proc clock_arrival { pin { clock clk } } {
  sta::with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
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

# Median of the top's own registers
set arrivals {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    set arrival [clock_arrival [get_pins [$inst getName]/CLK]]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
}
set arrivals [lsort -real $arrivals]
set ::target  [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
utl::report [format "Top registers on clk: %d, median arrival %.1f ps, %.1f to %.1f" \
               [llength $arrivals] $::target [lindex $arrivals 0] [lindex $arrivals end]]

proc group_arrival { names { clock clk } } {
  set total 0.0
  foreach name $names {
    set total [expr { $total + [clock_arrival [get_pins $name/CLK] $clock] }]
  }
  return [expr { $total / [llength $names] }]
}

# Delay buffers in front of pins, beside a place, until the arrival that the
# script gives comes within the tolerance of the target
proc delay_pin { pins location name measure } {
  set added 0
  while { 1 } {
    set arrival [uplevel #0 $measure]
    if { $::target - $arrival <= $::tolerance || $added >= $::max_buffers } {
      return [list $arrival $added]
    }
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins -location $location \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    incr added
  }
}

# Delay in front of each partition's clock pin
# The buffers stand just outside the partition's edge, in the channel beside
# the pin; the later legalization moves them to rows.
set views [dict create]
foreach lib_file $::env(ADDITIONAL_LIBS) {
  dict set views [file rootname [file tail $lib_file]] $lib_file
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name     [$inst getName]
  set pin      [get_pins $name/clk]
  set insertion [view_insertion [dict get $views "[$master getName]_slow"] \
                   [get_property $pin slew_max_rise]]

  set box  [[$inst findITerm clk] getBBox]
  set cell [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set sides [list [expr { $x - [$cell xMin] / double($dbu) }] {-2 0} \
                  [expr { [$cell xMax] / double($dbu) - $x }] {2 0} \
                  [expr { $y - [$cell yMin] / double($dbu) }] {0 -2} \
                  [expr { [$cell yMax] / double($dbu) - $y }] {0 2}]
  set nearest [lindex [lsort -real -stride 2 -index 0 $sides] 1]
  set location [list [expr { $x + [lindex $nearest 0] }] [expr { $y + [lindex $nearest 1] }]]

  lassign [delay_pin [list $pin] $location $name \
             [list expr "\[clock_arrival [get_full_name $pin]\] + $insertion"]] arrival added
  utl::report [format "%s: insertion %.1f ps, registers at %.1f ps, %d delay buffers" \
                 $name $insertion $arrival $added]
}

# Delay at the root of the register slave's tree
# axil_clk rises with every other edge of clk, and paths between the two are
# timed. Its small tree ended some 200 ps ahead of clk's, and hold repair
# then filled every crossing with buffers.
set names {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] &&
       [clock_arrival [get_pins [$inst getName]/CLK] axil_clk] ne "" } {
    lappend names [$inst getName]
  }
}
set roots {}
foreach iterm [[[$block findBTerm axil_clk] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] x y
  }
}
lassign [delay_pin $roots [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
           axil_clk [list group_arrival $names axil_clk]] arrival added
utl::report [format "axil_clk: %d registers at %.1f ps, %d delay buffers" \
               [llength $names] $arrival $added]

source $::env(FLOW_SCRIPTS)/cts_post.tcl
