# ============================================================================
# report_place.tcl    placed DEF and slow-corner slack
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def

# Slack at the loaded corner, derates and uncertainty from the SDC
set report [open $::env(REPORTS_DIR)/3_place_slack.rpt w]
puts $report [format "corner %s" $::env(CORNER)]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/3_place_ends.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_path.rpt

# List update of the tracker, held to 800 ps for the planned margin
set list_cells [get_cells -quiet {u_list.list_*}]
if {[llength $list_cells] > 0} {
  report_checks -path_delay max -from $list_cells -to $list_cells -digits 1 \
    > $::env(REPORTS_DIR)/3_place_list_loop.rpt
}
