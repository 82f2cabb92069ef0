# ============================================================================
# list_slack.tcl    setup slack of the list update's loop
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LIST_STAGE).odb $::env(LIST_STAGE).sdc
estimate_parasitics -global_routing

# The loop is bounded by set_max_delay 200 ps inside the period, so its
# slack against the period is that reserve plus the slack to the bound.
set paths [find_timing_paths -path_delay max -scene slow -from [get_pins $::env(LIST_FROM)] \
             -group_path_count 1 -endpoint_path_count 1]
if { [llength $paths] == 0 } {
  puts "LIST no path from $::env(LIST_FROM)"
  exit 1
}
set path [lindex $paths 0]
set slack [expr { [$path slack] * 1e12 }]

# The layout may hold the loop to a bound of its own, below the 800 ps that
# sign-off reads.
set reserve $::env(LIST_RESERVE)
if { [info exists ::env(LIST_LAYOUT_BOUND)] } {
  set reserve [expr { 1000 - $::env(LIST_LAYOUT_BOUND) }]
}
puts [format "LIST slack %.1f ps to the bound, %.1f ps to the period, at SS, from %s to %s" \
        $slack [expr { $slack + $reserve }] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
