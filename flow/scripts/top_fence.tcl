# ============================================================================
# top_fence.tcl    top's own cells fenced into the middle row
# ============================================================================

source $::env(FLOW_SCRIPTS)/top_plan.tcl

set plan  [top_plan]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Fence east of the tracker
# It holds every cell of the netlist. Port buffers and the repeaters of
# buses between partitions join no group, so the fence keeps them out, in the
# strips and channels; repair buffers on the top's own nets join it.
lassign [dict get $plan logic] x0 y0 x1 y1
set region [odb::dbRegion_create $block top_logic]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]

set group [odb::dbGroup_create $region top_logic]
set fenced 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![$inst isFixed] } {
    $group addInst $inst
    incr fenced
  }
}
utl::report [format "Top logic fence %.1f %.1f %.1f %.1f um holds %d cells" $x0 $y0 $x1 $y1 $fenced]
