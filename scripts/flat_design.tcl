# ============================================================================
# flat_design.tcl    top with its partitions, parasitics and constraints
# ============================================================================

# Sourced by the flat checks, each named in check_name. Settings come from
# the environment:
#   FLAT_NETLISTS   netlists of the partitions, then the top's
#   FLAT_TOP        top module
#   FLAT_MODE       mode name, FLAT_SDC its constraints, FLAT_PERIOD_PS
#                   the period of clk in the mode
#   FLAT_SLOW_LIBS  Liberty of the slow corner, FLAT_FAST_LIBS of the fast
#   FLAT_SPEFS      INSTANCE=FILE for each partition copy, top=FILE for the
#                   top; "none" times the netlists without parasitics
#   FLAT_CLOCKS     propagated, or ideal before the tree is built
#   FLAT_LEVELS     partition instances
#   FLAT_REFERENCE  CORNER=FILE, sign-off timing logs whose sink arrivals
#                   the top's registers are held to within FLAT_AGREE ps;
#                   with FLAT_REFERENCE_ONLY set to 1 the run ends there
# A run that cannot be made exits with status 2. With parasitics, a net
# that has loads and no parasitics, or leaves some of its loads out, ends
# the run with status 1 before anything is timed.

proc stop {text} {
  puts "$::check_name: $text"
  exit 2
}

set violations 0

proc violation {text} {
  global violations
  incr violations
  puts "VIOLATION $text"
}

foreach name {FLAT_NETLISTS FLAT_TOP FLAT_MODE FLAT_SDC FLAT_PERIOD_PS FLAT_SLOW_LIBS
              FLAT_FAST_LIBS FLAT_SPEFS FLAT_CLOCKS FLAT_LEVELS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

set mode       $::env(FLAT_MODE)
set period     $::env(FLAT_PERIOD_PS)
set levels     $::env(FLAT_LEVELS)
set corners    {slow fast}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach corner $corners {
  set libraries($corner) $::env([string toupper "FLAT_${corner}_LIBS"])
  foreach lib $libraries($corner) {
    if {![file readable $lib]} {
      stop "$lib is missing"
    }
    if {[catch {read_liberty $lib} message]} {
      stop "$lib: $message"
    }
  }
}

foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} {
    stop "$netlist is missing"
  }
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes $::env(FLAT_TOP)} message] || !$message} {
  stop "$::env(FLAT_TOP) does not link: $message"
}

foreach level $levels {
  if {[llength [get_cells -quiet $level]] != 1} {
    stop "partition instance $level is missing"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each corner gets a set of its own, named after it, and each set holds
# every file. Read with -corner, each file replaced the one before, so
# that only the last partition was annotated and the top's registers were
# clocked over 100 ps early. One set shared by both corners times the fast
# corner on nets reduced with the slow pin loads, 6 ps early at the top.
set parasitics {}
if {$::env(FLAT_SPEFS) ne "none"} {
  set spefs [dict create]
  foreach entry $::env(FLAT_SPEFS) {
    if {[scan $entry {%[^=]=%s} instance spef] != 2} {
      stop "parasitics entry $entry is not INSTANCE=FILE"
    }
    if {[dict exists $spefs $instance]} {
      stop "two parasitics files for $instance"
    }
    if {![file readable $spef]} {
      stop "$spef is missing"
    }
    dict set spefs $instance $spef
  }
  foreach instance [concat top $levels] {
    if {![dict exists $spefs $instance]} {
      stop "no parasitics for $instance"
    }
  }

  # The top goes first. A partition's file then joins its port nets to
  # the top's nets, where the top's file read later would replace them.
  set parasitics [concat top [lsort [dict keys [dict remove $spefs top]]]]
  foreach corner $corners {
    foreach instance $parasitics {
      set spef [dict get $spefs $instance]
      if {$instance eq "top"} {
        set status [catch {read_spef -name $corner $spef} message]
      } else {
        set status [catch {read_spef -name $corner -path $instance $spef} message]
      }
      if {$status} {
        stop "$spef: $message"
      }
    }
  }
}

foreach corner $corners {
  set options [list -liberty $libraries($corner)]
  if {[llength $parasitics]} {
    lappend options -spef $corner
  }
  if {[catch {define_scene $corner {*}$options} message]} {
    stop "corner $corner: $message"
  }
}

# Constraints
if {![file readable $::env(FLAT_SDC)]} {
  stop "$::env(FLAT_SDC) is missing"
}
switch $::env(FLAT_CLOCKS) {
  propagated { set ::clock_tree_built 1 }
  ideal      { set ::clock_tree_built 0 }
  default    { stop "FLAT_CLOCKS is $::env(FLAT_CLOCKS)" }
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop "$::env(FLAT_SDC): $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A functional constraint file without the grade's variables times func,
# so a mode whose period it did not take is no run of that mode.
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  stop "$::env(FLAT_SDC) defines no clock clk"
}
set clock_period [sta::time_sta_ui [[lindex $clock 0] period]]
if {![string is double -strict $period] || abs($clock_period - $period) > 0.01} {
  stop [format "clk has a period of %.1f ps in %s, the mode's is %s ps" \
          $clock_period $::env(FLAT_SDC) $period]
}

puts "$::check_name: mode $mode, clk $period ps, clocks $::env(FLAT_CLOCKS),\
  parasitics [expr {[llength $parasitics] ? $parasitics : "none, pin loads only"}]"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Loads of a driver pin, from the timing graph
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "driver $name in the annotation report is not found"
  }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Every net with a load must be annotated, and each of its loads. A net
# that drives nothing, such as an unused partition output, is let pass.
proc check_parasitics {corner} {
  sta::with_output_to_variable text \
    [list report_parasitic_annotation -name $corner -report_unannotated]
  set section ""
  set bare {}
  set unloaded 0
  set partial {}
  set counts {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count part]} {
      set section [expr {$part eq "" ? "bare" : "partial"}]
      lappend counts $count
    } elseif {[regexp {^  (\S.*)$} $line -> load] && $section eq "partial"} {
      dict lappend partial $driver $load
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      if {$section eq "bare"} {
        if {[load_count $driver]} {
          lappend bare $driver
        } else {
          incr unloaded
        }
      } elseif {$section ne "partial"} {
        stop "annotation report line '$line' is not understood"
      }
    } elseif {[string trim $line] ne ""} {
      stop "annotation report line '$line' is not understood"
    }
  }
  if {[llength $counts] != 2} {
    stop "annotation report has [llength $counts] of its 2 sections"
  }
  if {[lindex $counts 0] != [llength $bare] + $unloaded
      || [lindex $counts 1] != [dict size $partial]} {
    stop "annotation report lists other counts than it found"
  }

  set loads 0
  dict for {driver pins} $partial {
    incr loads [llength $pins]
  }
  puts [format "PARASITICS %-5s %-4s %d loaded nets without parasitics, %d with %d loads left out, %d unloaded let pass" \
          $::mode $corner [llength $bare] [dict size $partial] $loads $unloaded]
  foreach driver [lrange $bare 0 9] {
    puts "VIOLATION $::mode $corner parasitics, net of $driver has none"
  }
  foreach driver [lrange [dict keys $partial] 0 9] {
    puts "VIOLATION $::mode $corner parasitics, net of $driver leaves out [lindex [dict get $partial $driver] 0]"
  }
  return [expr {[llength $bare] + [dict size $partial]}]
}

if {[llength $parasitics]} {
  set missing {}
  foreach corner $corners {
    set count [check_parasitics $corner]
    if {$count} {
      lappend missing "$count at $corner"
    }
  }
  if {[llength $missing]} {
    puts "$::check_name: $mode, loaded nets without full parasitics,\
      [join $missing " and "], not timed"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Arrivals against sign-off
# ----------------------------------------------------------------------------
# Early and late arrival of the clock's rising edge, in ps
proc arrival {pin clock corner} {
  sta::with_output_to_variable text \
    [list report_arrival -scene $corner -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
                    %f:%f early late] != 2} {
    stop "no rising arrival of [get_name $clock] at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Sink arrivals of a sign-off timing log, {clock {pin ps}}
proc reference_sinks {file} {
  if {![file readable $file]} {
    stop "$file is missing"
  }
  set sinks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "sink"} {
      continue
    }
    lassign $fields kind clock pin time
    if {[llength $fields] != 4 || ![string is double -strict $time]} {
      stop "$file: sink line '$line' is not understood"
    }
    dict set sinks $clock $pin [expr {$time * 1000.0}]
  }
  close $channel
  if {![dict size $sinks]} {
    stop "$file holds no sink arrivals"
  }
  return $sinks
}

# Midway between early and late, as the sign-off logs give it
proc compare_arrivals {corner file limit} {
  dict for {name pins} [reference_sinks $file] {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
      stop "clock $name of $file is not defined"
    }
    set worst 0.0
    set worst_pin none
    set total 0.0
    set found 0
    set apart 0
    dict for {name_of_pin time} $pins {
      set pin [sta::find_pin $name_of_pin]
      if {$pin eq "NULL"} {
        violation "$::mode $corner arrival, sink $name_of_pin of $file is not in the design"
        continue
      }
      lassign [arrival $pin $clock $corner] early late
      set difference [expr {($early + $late) / 2.0 - $time}]
      set total [expr {$total + $difference}]
      incr found
      if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_pin $name_of_pin
      }
      if {abs($difference) > $limit} {
        incr apart
        if {$apart <= 10} {
          violation [format "%s %s arrival %s %s at %.1f ps, %.1f ps from sign-off's %.1f ps" \
                       $::mode $corner $name $name_of_pin [expr {$time + $difference}] $difference $time]
        }
      }
    }
    puts [format "ARRIVALS %-5s %-4s %-8s %6d sinks  mean difference %6.1f ps  largest %6.1f ps at %s  %d over %s ps" \
            $::mode $corner $name $found [expr {$found ? $total / $found : 0.0}] \
            $worst $worst_pin $apart $limit]
  }
}

if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} {
  if {![info exists ::env(FLAT_AGREE)] || ![string is double -strict $::env(FLAT_AGREE)]} {
    stop "FLAT_AGREE is not set"
  }
  if {!$::clock_tree_built} {
    stop "arrivals are compared on propagated clocks only"
  }
  set compared {}
  foreach entry $::env(FLAT_REFERENCE) {
    if {[scan $entry {%[^=]=%s} corner file] != 2 || $corner ni $corners} {
      stop "reference entry $entry is not CORNER=FILE"
    }
    compare_arrivals $corner $file $::env(FLAT_AGREE)
    lappend compared $corner
  }
  foreach corner $corners {
    if {$corner ni $compared} {
      stop "no reference arrivals for $corner"
    }
  }
  if {[info exists ::env(FLAT_REFERENCE_ONLY)] && $::env(FLAT_REFERENCE_ONLY)} {
    puts "$::check_name: $mode, arrivals only, $violations violations"
    exit [expr {$violations ? 1 : 0}]
  }
}
