# ============================================================================
# size_top.tcl    top die and core from the partition sizes
# ============================================================================

source $::env(FLOW_SCRIPTS)/top_plan.tcl
source $::env(FLOW_SCRIPTS)/scan_twin.tcl

set plan [top_plan]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" {*}[dict get $plan die]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[dict get $plan core]]

# Own cells against their region, each flop counted as its scan twin
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "NULL" } {
    set master $twin
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
}
set cell_area [expr { $cell_area / $dbu / $dbu }]
lassign [dict get $plan logic] x0 y0 x1 y1
set logic_area [expr { ($x1 - $x0) * ($y1 - $y0) }]

utl::report "Top die $::env(DIE_AREA), core $::env(CORE_AREA)"
utl::report [format "Top logic %.1f x %.1f um at (%.1f %.1f), cells %.1f um2 with scan, %.0f%% of it" \
               [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] $x0 $y0 $cell_area \
               [expr { 100.0 * $cell_area / $logic_area }]]
