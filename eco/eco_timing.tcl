# ============================================================================
# eco_timing.tcl    revision B slack by corner and the list update
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

proc stop {text} {
  puts "eco_timing: $text"
  exit 2
}

foreach name {ECO_MODE ECO_SDC ECO_PERIOD_PS LIST_FROM LIST_TO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode   $::env(ECO_MODE)
set period $::env(ECO_PERIOD_PS)
set bound  ""
if {[info exists ::env(LIST_BOUND_PS)]} {
  set bound $::env(LIST_BOUND_PS)
}

# ----------------------------------------------------------------------------
# Design in the mode
# ----------------------------------------------------------------------------
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
if {![file readable $::env(ECO_SDC)]} {
  stop "$::env(ECO_SDC) is missing"
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  stop "$::env(ECO_SDC) defines no clock clk"
}
set clock_period [sta::time_sta_ui [[lindex $clock 0] period]]
if {abs($clock_period - $period) > 0.01} {
  stop [format "clk has a period of %.1f ps in %s, the mode's is %s ps" \
          $clock_period $::env(ECO_SDC) $period]
}

# Parasitics
set spef $::env(REPORTS_DIR)/eco_timing_$mode.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Worst slack by corner
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/eco_timing_$mode.txt w]

proc report_line {text} {
  puts $text
  puts $::report $text
}

foreach corner [sta::corners] {
  set name [$corner name]
  report_line [format "%-9s %-6s setup %8.1f ps  hold %8.1f ps" $mode $name \
                 [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}

# ----------------------------------------------------------------------------
# List update
# ----------------------------------------------------------------------------
# The loop's length is the period less its setup slack at SS. Its bound is
# an exception of the constraints, taken off so that the loop is timed
# against the period, and so this part runs last.
set violations 0
if {$bound ne ""} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }

  proc loop_registers {patterns} {
    set found {}
    foreach cell [get_cells -quiet $patterns] {
      if {[dict exists $::registers [get_full_name $cell]]} {
        lappend found $cell
      }
    }
    if {![llength $found]} {
      stop "no register matches $patterns"
    }
    return $found
  }

  # The enable of a clock gate that the loop reaches ends the loop too.
  set starts [loop_registers $::env(LIST_FROM)]
  set gates  [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *]
  set ends   [concat [loop_registers $::env(LIST_TO)] $gates]
  unset_path_exceptions -from $starts -to $ends

  set paths [find_timing_paths -path_delay max -scenes slow -from $starts -to $ends \
               -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set reached 0
  foreach path $paths {
    if {[$path is_path_delay]} {
      stop "[get_full_name [$path pin]] is still held by a path delay"
    }
    if {[get_property [[$path pin] instance] is_clock_gate]} {
      incr reached
    }
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    stop "no timed path from $::env(LIST_FROM) to $::env(LIST_TO)"
  }
  if {[get_name [$worst target_clk]] ne "clk"} {
    stop "the list update ends on [get_name [$worst target_clk]], not clk"
  }

  set slack [sta::time_sta_ui [$worst slack]]
  set loop  [expr {$period - $slack}]
  report_line [format "LIST %-9s slow  loop %6.1f ps  slack %6.1f ps to the bound of %s ps, %6.1f ps to the period of %s ps  %d of %d clock gates reached  %s -> %s" \
                 $mode $loop [expr {$bound - $loop}] $bound $slack $period $reached [llength $gates] \
                 [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
  if {$loop > $bound} {
    incr violations
    report_line [format "VIOLATION %s list update %.1f ps, over its bound of %s ps" $mode $loop $bound]
  }
  report_checks -from $starts -to $ends -path_delay max -scenes slow -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/eco_list_update_$mode.txt
}

report_line "eco_timing: $mode, $violations violations"
close $report
exit [expr {$violations ? 1 : 0}]
