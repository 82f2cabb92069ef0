# ============================================================================
# list_slack.tcl    list update's loop against its bound and period
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

proc stop {text} {
  puts "list_slack: $text"
  exit 2
}

foreach name {LIST_STAGE LIST_SDC LIST_MODE LIST_PERIOD_PS LIST_BOUND_PS LIST_FROM LIST_TO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode   $::env(LIST_MODE)
set period $::env(LIST_PERIOD_PS)
set bound  $::env(LIST_BOUND_PS)

# ----------------------------------------------------------------------------
# Design in the mode
# ----------------------------------------------------------------------------
# The stage's own SDC keeps the period that the layout was built for, so
# the mode's constraint file is read in its place.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LIST_STAGE).odb

set ::clock_tree_built 1
if {![file readable $::env(LIST_SDC)]} {
  stop "$::env(LIST_SDC) is missing"
}
read_sdc $::env(LIST_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Loop
# ----------------------------------------------------------------------------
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

# The layout's bound holds the loop as an exception, which is taken off so
# that every path of the loop is timed against the period.
unset_path_exceptions -from $starts -to $ends
set paths [find_timing_paths -path_delay max -scenes slow -from $starts -to $ends \
             -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
  stop "no timed path from $::env(LIST_FROM) to $::env(LIST_TO)"
}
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

set clock [$worst target_clk]
set clock_period [sta::time_sta_ui [$clock period]]
if {abs($clock_period - $period) > 0.01} {
  stop [format "%s has a period of %.1f ps in %s, the mode's is %s ps" \
          [get_name $clock] $clock_period $::env(LIST_SDC) $period]
}

# ----------------------------------------------------------------------------
# Loop length
# ----------------------------------------------------------------------------
set violations 0
set slack [sta::time_sta_ui [$worst slack]]
set loop  [expr {$period - $slack}]
set from  [get_full_name [[[$worst path] start_path] pin]]
puts [format "LIST %-9s slow  loop %6.1f ps  slack %6.1f ps to the bound of %s ps, %6.1f ps to the period of %s ps  %d starts, %d ends, %d of %d clock gates reached  %s -> %s" \
        $mode $loop [expr {$bound - $loop}] $bound $slack $period \
        [llength $starts] [expr {[llength $ends] - [llength $gates]}] $reached [llength $gates] \
        $from [get_full_name [$worst pin]]]
if {$loop > $bound} {
  incr violations
  puts [format "VIOLATION %s list update %.1f ps, over its bound of %s ps" $mode $loop $bound]
}
if {$slack < 0} {
  incr violations
  puts [format "VIOLATION %s list update %.1f ps to the period of %s ps" $mode $slack $period]
}

puts "list_slack: $mode, $violations violations"
exit [expr {$violations ? 1 : 0}]
