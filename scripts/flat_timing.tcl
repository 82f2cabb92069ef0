# ============================================================================
# flat_timing.tcl    flat timing of the top with its partitions
# ============================================================================

# The design is read by flat_design.tcl, which lists its settings. The
# list-update loop runs from the registers of FLAT_LIST_FROM to those of
# FLAT_LIST_TO, and FLAT_LIST_BOUND holds its length in ps in a functional
# mode; it is left empty in the others. Exit status: 0 when every slack and
# the bound are met, 1 on a violation, 2 when the run cannot be made.

set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

foreach name {FLAT_LIST_FROM FLAT_LIST_TO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set bound ""
if {[info exists ::env(FLAT_LIST_BOUND)]} {
  set bound $::env(FLAT_LIST_BOUND)
}
if {$bound ne "" && ![string is double -strict $bound]} {
  stop "FLAT_LIST_BOUND is $bound"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Worst path from the starts to the ends; empty when none is timed.
proc worst_path {corner side from to} {
  set options [list -scenes $corner -path_delay $side -group_path_count 1 \
                 -endpoint_path_count 1 -sort_by_slack]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set found [find_timing_paths {*}$options]
  set worst ""
  foreach path $found {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc ps {time} {
  format %.1f [expr {[sta::time_sta_ui $time]}]
}

proc path_ends {path} {
  set start [get_full_name [[$path path] pin]]
  set start_path [[$path path] start_path]
  if {$start_path ne "NULL"} {
    set start [get_full_name [$start_path pin]]
  }
  return "$start -> [get_full_name [$path pin]]"
}

# Setup and hold, worst and total negative, at each corner
foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -scenes $corner -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $ends {
      set total [expr {$total + [$path slack]}]
    }
    set worst [worst_path $corner $side "" ""]
    if {$worst eq ""} {
      stop "$mode $corner $check: no path is timed"
    }
    puts [format "SLACK %-5s %-4s %-5s wns %8s ps  tns %10s ps  failing %d  %s" \
            $mode $corner $check [ps [$worst slack]] [ps $total] [llength $ends] \
            [path_ends $worst]]
    if {[$worst slack] < 0} {
      violation "$mode $corner $check [ps [$worst slack]] ps: [path_ends $worst]"
    }
  }
}

# ----------------------------------------------------------------------------
# Crossings between levels
# ----------------------------------------------------------------------------
# Registers and memories of each level by instance path; ports on their own.
# Clock gates start no path, but their enables end paths, so each level's
# gates join its ends.
proc owner {name} {
  set found top
  foreach level $::levels {
    if {[string match "$level/*" $name]} {
      set found $level
    }
  }
  return $found
}

set registers [all_registers -cells]
foreach level [concat top $levels] {
  set group($level) {}
  set gated($level) {}
}
foreach cell $registers {
  lappend group([owner [get_full_name $cell]]) $cell
}
foreach cell [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *] {
  lappend gated([owner [get_full_name $cell]]) $cell
}
foreach level [concat top $levels] {
  if {![llength $group($level)]} {
    stop "$level has no registers"
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set group(inputs) {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend group(inputs) $port
  }
}
set group(outputs) [all_outputs]
set gated(outputs) {}

set starts [concat inputs top $levels]
set ends   [concat top $levels outputs]
foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach from $starts {
      foreach to $ends {
        if {$from eq $to || ($from eq "inputs" && $to eq "outputs")} {
          continue
        }
        set path [worst_path $corner $side $group($from) [concat $group($to) $gated($to)]]
        if {$path eq ""} {
          continue
        }
        puts [format "CROSSING %-5s %-4s %-5s %-9s -> %-9s %8s ps  %s" \
                $mode $corner $check $from $to [ps [$path slack]] [path_ends $path]]
        if {[$path slack] < 0} {
          violation "$mode $corner $check crossing $from -> $to [ps [$path slack]] ps"
        }
      }
    }
  }
}

# Clock pairs
# axil_clk must reach the pins with its edges on those of clk. A late
# axil_clk takes from the hold of clk -> axil_clk and the setup of
# axil_clk -> clk, an early one from the other two, so the smallest of
# each pair over the corners is the offset that the block allows.
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
if {"clk" in $clock_names && "axil_clk" in $clock_names} {
  set late  ""
  set early ""
  foreach corner $corners {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach {from to} {clk axil_clk axil_clk clk} {
        set path [worst_path $corner $side [get_clocks $from] [get_clocks $to]]
        if {$path eq ""} {
          stop "$mode $corner $check: no path from $from to $to"
        }
        set slack [sta::time_sta_ui [$path slack]]
        puts [format "CROSSING %-5s %-4s %-5s %-9s -> %-9s %8s ps  %s" \
                $mode $corner $check $from $to [ps [$path slack]] [path_ends $path]]
        if {($from eq "clk") == ($side eq "min")} {
          if {$late eq "" || $slack < $late} { set late $slack }
        } else {
          if {$early eq "" || $slack < $early} { set early $slack }
        }
      }
    }
  }
  puts [format "CROSSING %-5s axil_clk against clk at the pins: %.1f ps early, %.1f ps late" \
          $mode $early $late]
}

# ----------------------------------------------------------------------------
# List-update loop
# ----------------------------------------------------------------------------
# The loop's length is the period less its setup slack at SS, the same in
# every mode. Its paths are taken out of any exception to be timed against
# the period, so this part runs last.
proc loop_registers {patterns} {
  set found {}
  foreach cell [get_cells -quiet $patterns] {
    if {[lsearch -exact $::registers $cell] >= 0} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    stop "no register matches $patterns"
  }
  return $found
}

# The enable of a clock gate that the loop reaches ends the loop too.
set loop_starts [loop_registers $::env(FLAT_LIST_FROM)]
set loop_gates  [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *]
set loop_ends   [concat [loop_registers $::env(FLAT_LIST_TO)] $loop_gates]
unset_path_exceptions -from $loop_starts -to $loop_ends

set loop_paths [find_timing_paths -scenes slow -path_delay max -from $loop_starts -to $loop_ends \
                  -group_path_count 1000000 -endpoint_path_count 1]
set path ""
set reached 0
foreach found $loop_paths {
  if {[$found is_path_delay]} {
    stop "[get_full_name [$found pin]] is still held by a path delay"
  }
  if {[get_property [[$found pin] instance] is_clock_gate]} {
    incr reached
  }
  if {$path eq "" || [$found slack] < [$path slack]} {
    set path $found
  }
}
if {$path eq ""} {
  stop "no timed path from $::env(FLAT_LIST_FROM) to $::env(FLAT_LIST_TO)"
}
if {[get_name [$path target_clk]] ne "clk"} {
  stop "the list update ends on [get_name [$path target_clk]], not clk"
}

set slack [sta::time_sta_ui [$path slack]]
set loop  [expr {$period - $slack}]
if {$bound eq ""} {
  set against "no bound in $mode"
} else {
  set against [format "slack %6.1f ps to the bound of %s ps," [expr {$bound - $loop}] $bound]
}
puts [format "LIST %-9s slow  loop %6.1f ps  %s %6.1f ps to the period of %s ps  %d starts, %d ends, %d of %d clock gates reached  %s" \
        $mode $loop $against $slack $period [llength $loop_starts] \
        [expr {[llength $loop_ends] - [llength $loop_gates]}] $reached [llength $loop_gates] [path_ends $path]]
if {$bound ne "" && $loop > $bound} {
  violation [format "%s list update %.1f ps, over its bound of %s ps" $mode $loop $bound]
}

puts "flat_timing: $mode, $violations violations"
exit [expr {$violations ? 1 : 0}]
