# ============================================================================
# write_views.tcl    abstract, timing view and parasitics, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Constraints without driving cells
# A driving cell on the clock port enters every arc of the model, so the
# view is timed from a copy of the final SDC without them.
set final_sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set view_sdc  [open $::env(RESULTS_DIR)/6_final_views.sdc w]
foreach line [split [read $final_sdc] \n] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $view_sdc $line
  }
}
close $final_sdc
close $view_sdc

# The views of another grade are timed from the project's constraints at
# that grade's period, which the caller's environment sets.
set stem $::env(DESIGN_NAME)
set sdc  6_final_views.sdc
if { [info exists ::env(VIEW_GRADE)] && $::env(VIEW_GRADE) ne "" } {
  set stem $::env(DESIGN_NAME)_$::env(VIEW_GRADE)
  set sdc  6_final_views_$::env(VIEW_GRADE).sdc
  set ::env(TIMING_VIEWS) 1
  set grade_sdc [open $::env(RESULTS_DIR)/$sdc w]
  puts $grade_sdc "set ::clock_tree_built 1"
  puts $grade_sdc "source $::env(PROJECT_SDC)"
  close $grade_sdc
}

load_design 6_final.odb $sdc
utl::report "Views $stem at a clk period of [get_property [get_clocks clk] period] ps"
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The top adds the source latency of its own tree.
set_clock_latency -source 0 [all_clocks]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${stem}_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/${stem}_$::env(VIEW_CORNER).lib

# The kit has one set of extraction rules, so the corners' parasitics
# agree; each is written in the session of its own corner.
if { $stem eq $name } {
  write_spef $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).spef
}

if { $::env(VIEW_CORNER) eq "slow" && $stem eq $name } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}.lef
  write_verilog $::env(VIEW_DIR)/${name}.v
}

# Header of the views that are handed off
# The writer's own first line gives its build; the views carry the script
# and the corner instead, so that a rebuild compares equal to the committed
# copy.
proc view_header { path text } {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  if { [regexp {^(#|/\*) generated-by: } [lindex $lines 0] -> mark] } {
    set lines [lreplace $lines 0 0 [expr { $mark eq "#" ? "# $text" : "/* $text */" }]]
  }
  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file
}
view_header $::env(VIEW_DIR)/${stem}_$::env(VIEW_CORNER).lib \
  "written by write_views.tcl from the routed layout, $::env(VIEW_CORNER) corner"
if { $::env(VIEW_CORNER) eq "slow" && $stem eq $name } {
  view_header $::env(VIEW_DIR)/${name}.lef "written by write_views.tcl from the routed layout"
}
