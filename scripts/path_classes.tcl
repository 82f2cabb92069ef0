# ============================================================================
# path_classes.tcl    worst paths of a routed level, as JSON
# ============================================================================

# PATH_DB, PATH_SPEF, PATH_LIBS and PATH_SDC name the layout, its parasitics,
# the corner's Liberty and the constraints, read with the mode's variables
# in the environment. PATH_SIDE is max or min, PATH_COUNT the number of
# endpoints, PATH_JSON the output.
foreach name {PATH_DB PATH_SPEF PATH_LIBS PATH_SDC PATH_SIDE PATH_COUNT PATH_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "path_classes: $name is not set"
    exit 2
  }
}

foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_DB)
read_spef $::env(PATH_SPEF)

# Port budgets count from the built tree.
set ::clock_tree_built 1
foreach sdc $::env(PATH_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set count $::env(PATH_COUNT)
report_checks -path_delay $::env(PATH_SIDE) -group_path_count $count -endpoint_path_count 1 \
  -format json -fields {fanout cap slew} > $::env(PATH_JSON)
puts "path_classes: [llength [find_timing_paths -path_delay $::env(PATH_SIDE) \
  -group_path_count $count -endpoint_path_count 1]] paths in $::env(PATH_JSON)"
