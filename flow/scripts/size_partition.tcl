# ============================================================================
# size_partition.tcl    partition die and core from the cell area
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_twin.tcl
source $::env(FLOW_SCRIPTS)/spare_mix.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area, each flop counted as its scan twin
set cell_area    0.0
set logic_cells  0
set macro_area   0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area   [expr { $macro_area + [$master getWidth] * [$master getHeight] }]
    set macro_height [expr { max($macro_height, [$master getHeight] / double($dbu)) }]
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "NULL" } {
    set master $twin
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  incr logic_cells
}
set cell_area  [expr { $cell_area / $dbu / $dbu }]
set spare_area [spare_area $logic_cells]
set macro_area [expr { $macro_area / $dbu / $dbu }]

# Core in whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set margin     $::env(CORE_MARGIN)
# Utilization is planned on the routed layout, whose cells outgrow the
# scan netlist by PARTITION_GROWTH (tree, repair and hold buffers). Spares
# count at their own size.
set core_need  [expr { ($cell_area * $::env(PARTITION_GROWTH) + $spare_area) * 100.0 \
                       / $::env(PARTITION_UTILIZATION) + $macro_area }]

# A partition gets either its width, from the top's outline, or its height,
# from the top's middle row; the other side follows from the area.
if { [info exists ::env(PARTITION_HEIGHT)] } {
  set core_height [expr { floor(($::env(PARTITION_HEIGHT) - 2 * $margin) / $row_height) * $row_height }]
  set core_width  [expr { ceil($core_need / $core_height / $site_width) * $site_width }]
} else {
  set core_width  [expr { floor(($::env(PARTITION_WIDTH) - 2 * $margin) / $site_width) * $site_width }]
  set core_height [expr { ceil($core_need / $core_width / $row_height) * $row_height }]
}

# At least the tallest macro with its halo above and below; a given height
# that is too short is an error, since the top's middle row rests on it
set macro_span [expr { ceil(($macro_height + 2 * $::env(MACRO_ROWS_HALO_Y)) / $row_height) * $row_height }]
if { $core_height < $macro_span } {
  if { [info exists ::env(PARTITION_HEIGHT)] } {
    utl::error FLW 901 [format "Partition core %.2f um high, under the macro span of %.2f um" \
                          $core_height $macro_span]
  }
  set core_height $macro_span
}

# Die with the core centred
set die_width  [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::report [format "Partition cells %.1f um2 with scan, spares %.1f um2, macros %.1f um2" \
               $cell_area $spare_area $macro_area]
utl::report [format "Partition die %s, core %s" $::env(DIE_AREA) $::env(CORE_AREA)]
