# ============================================================================
# eco_timing.tcl    revision B slack by corner and the list update
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_timing_$::env(ECO_MODE).spef
read_spef $::env(RESULTS_DIR)/eco_timing_$::env(ECO_MODE).spef

# Worst slack by corner
set report [open $::env(REPORTS_DIR)/eco_timing_$::env(ECO_MODE).txt w]
foreach corner [sta::corners] {
  set name [$corner name]
  puts $report [format "%-6s %-6s setup %8.1f ps  hold %8.1f ps" $::env(ECO_MODE) $name \
                  [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}

# List update against its 800 ps bound
if { $::env(ECO_MODE) eq "func" } {
  set list_state [get_cells {u_list.list_* u_list.bin_power* u_list.bin_qualifies*}]
  set list_next  [get_cells {u_list.list_* u_list.dec_*}]
  foreach corner [sta::corners] {
    set path [lindex [find_timing_paths -from $list_state -to $list_next -path_delay max \
                        -corner [$corner name]] 0]
    puts $report [format "list update at %s: slack %.1f ps, from %s to %s" [$corner name] \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
  }
  report_checks -from $list_state -to $list_next -path_delay max -corner slow -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/eco_list_update.txt
}
close $report
