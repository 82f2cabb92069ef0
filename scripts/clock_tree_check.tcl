# ============================================================================
# clock_tree_check.tcl    clock insertion and skew over every sink
# ============================================================================

# The design is read by flat_design.tcl, which lists its settings; the
# clocks are propagated here whatever FLAT_CLOCKS says. Limits in ps, from
# the Edinal-SRS Specification, section 8:
#   CLOCK_INSERTION  latest arrival at the slow corner
#   CLOCK_WINDOW     spread of all sinks of a clock
#   CLOCK_LEVEL      spread of a partition's sinks
#   CLOCK_PORTS      offset of a port-path register from their mean
#   CLOCK_SKIP_PORTS inputs that start no port path (clocks, resets, modes)
# The late arrival of the rising edge counts for the insertion, and the
# midpoint of early and late for the spreads. The registers and memory
# clock pins behind clock gates are sinks, and the gates' own clock pins
# are not. Exit status: 0 when every limit is met, 1 on a violation, 2 when
# the run cannot be made.

set check_name clock_tree_check
set ::env(FLAT_CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

foreach name {CLOCK_INSERTION CLOCK_WINDOW CLOCK_LEVEL CLOCK_PORTS
              CLOCK_SKIP_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Owner of an instance: the partition copy it lies in, or top
proc owner {name} {
  foreach level $::levels {
    if {[string match "$level/*" $name]} {
      return $level
    }
  }
  return top
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Ends of timed paths from the inputs and starts of paths to the outputs
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::env(CLOCK_SKIP_PORTS)} {
    lappend inputs $port
  }
}
set port_cells {}
foreach path [find_timing_paths -from $inputs -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 100000 \
                -unique_paths_to_endpoint] {
  set start [[$path path] start_path]
  if {$start eq "NULL"} {
    continue
  }
  set pin [$start pin]
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
if {![dict size $port_cells]} {
  stop "no register lies on a port path"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Clock pins behind each gate, through the buffers and inverters of its
# tree and into partitions. A gate behind another is left to its own search.
set gates [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *]
set gated [dict create]
foreach gate $gates {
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
        } elseif {![get_property $cell is_clock_gate]} {
          dict set gated [get_full_name $load] [get_full_name $gate]
        }
      }
    }
    set nets $next
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set timed [dict create]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name  [get_name $clock]
  set sinks {}
  set left_out 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_clock_gate]} {
      incr left_out
    } else {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    stop "$name reaches no register"
  }

  # Sinks behind clock gates
  set behind  0
  set memories 0
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    dict set timed $pin_name 1
    if {[dict exists $gated $pin_name]} {
      incr behind
      if {[get_property [$pin instance] is_memory] || [get_property [$pin instance] is_macro]} {
        incr memories
      }
    }
  }
  puts [format "GATES %-8s %6d sinks  %6d behind clock gates, %d of them memory pins  %d gate clock pins left out" \
          $name [llength $sinks] $behind $memories $left_out]

  foreach corner $corners {
    set late     {}
    set middle   {}
    set by_level [dict create]
    set on_ports [dict create]
    foreach pin $sinks {
      lassign [arrival $pin $clock $corner] early latest
      set time [expr {($early + $latest) / 2.0}]
      lappend late $latest
      lappend middle $time
      set cell [get_full_name [$pin instance]]
      dict lappend by_level [owner $cell] $time
      if {[dict exists $port_cells $cell]} {
        dict set on_ports [get_full_name $pin] $time
      }
    }

    # Insertion and window
    set insertion [tcl::mathfunc::max {*}$late]
    set window    [spread $middle]
    puts [format "CLOCK %-8s %-4s %6d sinks  insertion %7.1f ps  earliest %7.1f ps  window %6.1f ps" \
            $name $corner [llength $sinks] $insertion \
            [tcl::mathfunc::min {*}$middle] $window]
    if {$corner eq "slow" && $insertion > $::env(CLOCK_INSERTION)} {
      violation "$name $corner insertion $insertion ps, over $::env(CLOCK_INSERTION) ps"
    }
    if {$window > $::env(CLOCK_WINDOW)} {
      violation "$name $corner window [format %.1f $window] ps, over $::env(CLOCK_WINDOW) ps"
    }

    # Each partition copy
    dict for {level times} $by_level {
      set width [spread $times]
      puts [format "LEVEL %-8s %-4s %-9s %6d sinks  %7.1f to %7.1f ps  spread %6.1f ps" \
              $name $corner $level [llength $times] \
              [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $width]
      if {$level ne "top" && $width > $::env(CLOCK_LEVEL)} {
        violation "$name $corner $level spread [format %.1f $width] ps, over $::env(CLOCK_LEVEL) ps"
      }
    }

    # Registers on port paths, against their mean
    if {[dict size $on_ports]} {
      set centre [mean [dict values $on_ports]]
      set offset 0.0
      set farthest ""
      set behind 0
      dict for {pin time} $on_ports {
        if {abs($time - $centre) >= $offset} {
          set offset [expr {abs($time - $centre)}]
          set farthest $pin
        }
        if {[dict exists $gated $pin]} {
          incr behind
        }
      }
      set where [expr {[dict exists $gated $farthest] ? "behind [dict get $gated $farthest]" : "ungated"}]
      puts [format "PORTS %-8s %-4s %6d registers, %d gated  mean %7.1f ps  largest offset %6.1f ps at %s, %s" \
              $name $corner [dict size $on_ports] $behind $centre $offset $farthest $where]
      if {$offset > $::env(CLOCK_PORTS)} {
        violation "$name $corner port register offset [format %.1f $offset] ps at $farthest, over $::env(CLOCK_PORTS) ps"
      }
    }
  }
}

# A pin behind a gate that no clock times would leave the window unchecked.
set untimed 0
dict for {pin gate} $gated {
  if {![dict exists $timed $pin]} {
    incr untimed
    if {$untimed <= 10} {
      violation "$pin behind clock gate $gate is no clock sink"
    }
  }
}
puts [format "GATES %d clock gates  %d clock pins behind them  %d of those untimed" \
        [llength $gates] [dict size $gated] $untimed]

puts "$check_name: $mode, $violations violations"
exit [expr {$violations ? 1 : 0}]
