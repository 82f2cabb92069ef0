# ============================================================================
# layout_picture.tcl    placed layout as a small PNG
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set die    [$block getDieArea]
set longer [expr { max([$die dx], [$die dy]) }]
set row    [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells, macros and pins; no rails, grid or cell detail
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3 Layers/V4
                 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Nets/Power Nets/Ground
                 Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages} {
  lappend options -display_option [list $control false]
}

# Cells less than a pixel high are not drawn, so a density map stands in.
set size $::env(PICTURE_SIZE)
if { $size * $row / double($longer) < 1.0 } {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}

# Longer side at the given size, less while the file is too large
while { 1 } {
  set width [expr { round($size * [$die dx] / double($longer)) }]
  save_image -width $width {*}$options $::env(PICTURE_PNG)
  if { [file size $::env(PICTURE_PNG)] <= $::env(PICTURE_BYTES) || $size < 200 } {
    break
  }
  set size [expr { round(0.85 * $size) }]
}
