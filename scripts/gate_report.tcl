# ============================================================================
# gate_report.tcl    clock gates by level: fan-out and added insertion
# ============================================================================

# The design is read by flat_design.tcl, with the clocks propagated. For
# each gate, the clock pins behind it are traced through the buffers and
# inverters of its own tree, and the insertion that the gate adds is the
# mean arrival of those pins less the arrival at the gate's clock pin, the
# midpoint of early and late at SS. A gate with no pin behind it is a fault.

set check_name gate_report
set ::env(FLAT_CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

proc owner {name} {
  foreach level $::levels {
    if {[string match "$level/*" $name]} {
      return $level
    }
  }
  return top
}

proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

set rows [dict create]
foreach gate [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *] {
  set name [get_full_name $gate]
  set input [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
  if {[llength $input] != 1} {
    violation "$name has no single clock pin"
    continue
  }
  set clock [lindex [get_property $input clocks] 0]
  if {$clock eq ""} {
    violation "$name is reached by no clock"
    continue
  }

  # Clock pins behind the gate
  set sinks {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          lappend next {*}[get_nets -quiet [get_full_name $load]]
          continue
        }
        set cell [$load instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend sinks $load
        }
      }
    }
    set nets $next
  }
  if {![llength $sinks]} {
    violation "$name clocks nothing"
    continue
  }

  lassign [arrival $input $clock slow] early late
  set start [expr {($early + $late) / 2.0}]
  set total 0.0
  foreach pin $sinks {
    lassign [arrival $pin $clock slow] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  set added [expr {$total / [llength $sinks] - $start}]
  dict lappend rows [owner $name] [list [llength $sinks] $added]
}

puts [format "%-5s %-10s %6s %8s %8s %8s %10s %10s %10s" GATES level gates "min" median "max" \
        "added min" "median" "max"]
dict for {level entries} $rows {
  set fanouts [lmap entry $entries {lindex $entry 0}]
  set addeds  [lmap entry $entries {lindex $entry 1}]
  puts [format "GATES %-10s %6d %8d %8d %8d %8.1f ps %7.1f ps %7.1f ps" $level [llength $entries] \
          [tcl::mathfunc::min {*}$fanouts] [median $fanouts] [tcl::mathfunc::max {*}$fanouts] \
          [tcl::mathfunc::min {*}$addeds] [median $addeds] [tcl::mathfunc::max {*}$addeds]]
}

puts "gate_report: $mode, $violations violations"
exit [expr {$violations ? 1 : 0}]
