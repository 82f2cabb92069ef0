# ============================================================================
# macros_tracker.tcl    list memory on the west edge, pins east
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Flush with the core's west edge, so that no narrow rows are left beside
# it, and mirrored (MY) so that its pins face the logic.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  set x [expr { [$core xMin] / double($dbu) }]
  set y [expr { ([$core yMin] + [$core dy] / 2.0) / $dbu - $height / 2 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
}
