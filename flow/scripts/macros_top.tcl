# ============================================================================
# macros_top.tcl    partitions in rows, slices facing the middle row
# ============================================================================

source $::env(FLOW_SCRIPTS)/top_plan.tcl

set plan  [top_plan]
set block [ord::get_db_block]

# Partitions by master, slices in name order
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    srs_slice   { lappend slices [$inst getName] }
    srs_tracker { set tracker [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]

# Slices 0 and 1 are mirrored (MX), so that the pin edge of every slice
# faces the middle row.
foreach name $slices place [dict get $plan slices] {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
lassign [dict get $plan tracker] x y orientation
place_macro -macro_name $tracker -location [list $x $y] -orientation $orientation

foreach name [concat $slices [list $tracker]] {
  [$block findInst $name] setPlacementStatus FIRM
}
