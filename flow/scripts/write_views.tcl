# ============================================================================
# write_views.tcl    partition abstract and timing view, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Constraints without driving cells
# A driving cell on the clock port enters every arc of the model, so the
# view is timed from a copy of the placed SDC without them.
set placed_sdc [open $::env(RESULTS_DIR)/3_place.sdc]
set view_sdc   [open $::env(RESULTS_DIR)/3_place_views.sdc w]
foreach line [split [read $placed_sdc] \n] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $view_sdc $line
  }
}
close $placed_sdc
close $view_sdc

load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement

# The top adds the source latency of its own tree.
set_clock_latency -source 0 [all_clocks]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib

if { $::env(VIEW_CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}.lef
}
