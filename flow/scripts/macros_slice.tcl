# ============================================================================
# macros_slice.tcl    gain banks in the middle, pins toward the logic
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Banks by name
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    dict set banks [$inst getName] $inst
  }
}
set names [lsort -dictionary [dict keys $banks]]
set master [[dict get $banks [lindex $names 0]] getMaster]
set macro_width  [expr { [$master getWidth] / double($dbu) }]
set macro_height [expr { [$master getHeight] / double($dbu) }]
set core_width   [expr { [$core dx] / double($dbu) }]
set core_height  [expr { [$core dy] / double($dbu) }]

# Pairs back to back
# The west bank of a pair faces ingest and candidates (R0, pins west), the
# east bank the multiply-accumulates (MY, pins east). Two pairs stack where
# the core is tall enough; otherwise they sit side by side with a channel of
# logic between them, at least 14 um so that its rows get taps.
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
if { $core_height >= 2 * $macro_height + 2 * $halo_y } {
  set rows 2
  set pair_channel 0
} else {
  set rows 1
  set pair_channel 20.0
}
set columns [expr { [llength $names] / 2 / $rows }]
set block_width  [expr { $columns * 2 * $macro_width + ($columns - 1) * $pair_channel }]
set block_height [expr { $rows * $macro_height }]
set x0 [expr { [$core xMin] / double($dbu) + ($core_width - $block_width) / 2 }]
set y0 [expr { [$core yMin] / double($dbu) + ($core_height - $block_height) / 2 }]

set index 0
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set x [expr { $x0 + $column * (2 * $macro_width + $pair_channel) }]
    set y [expr { $y0 + $row * $macro_height }]
    place_macro -macro_name [lindex $names $index] -location [list $x $y] -orientation R0
    place_macro -macro_name [lindex $names [expr { $index + 1 }]] \
      -location [list [expr { $x + $macro_width }] $y] -orientation MY
    incr index 2
  }
}

foreach name $names {
  [dict get $banks $name] setPlacementStatus FIRM
}
