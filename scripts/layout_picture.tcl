# ============================================================================
# layout_picture.tcl    placed or routed layout as a small PNG
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0     [expr { [$die xMin] / double($dbu) }]
set die_y0     [expr { [$die yMin] / double($dbu) }]
set die_width  [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set longer     [expr { max($die_width, $die_height) }]
set row        [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]

# Cell outlines, macros and partitions; no grid or names, and of the layers
# only those that PICTURE_LAYERS names
set shown [expr { [info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {} }]
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown } {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins
                 Misc/Instances/Blockages} {
  lappend options -display_option [list $control false]
}

# The viewer skips cells under a pixel high, so the layout is drawn with
# rows of 1.5 pixels or more and scaled down afterwards.
set size   $::env(PICTURE_SIZE)
set drawn  [expr { max($size, int(ceil(1.5 * $longer / $row))) }]
set raw    $::env(RESULTS_DIR)/picture_full.png
save_image -area [list $die_x0 $die_y0 [expr { $die_x0 + $die_width }] \
                    [expr { $die_y0 + $die_height }]] \
  -width [expr { round($drawn * $die_width / $longer) }] {*}$options $raw

# Labels at the centre of each macro or partition, and fence outlines
proc short_name { name } {
  set parts [lmap part [split [string map {\\ {}} $name] .] {
    if { $part in {u_macro u_ram} } { continue }
    set part
  }]
  return [lindex $parts end]
}

proc picture_point { x y scale } {
  global die_x0 die_y0 die_height
  return [list [expr { round(($x - $die_x0) * $scale) }] \
               [expr { round(($die_y0 + $die_height - $y) * $scale) }]]
}

# Longer side at the given size, less while the file is too large
while { 1 } {
  set scale  [expr { $size / $longer }]
  set width  [expr { round($die_width * $scale) }]
  set height [expr { round($die_height * $scale) }]
  set points [expr { max(9, round($size / 60.0)) }]
  set drawing [list -filter Box -resize ${width}x${height}! -colors 64 -font DejaVu-Sans]

  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lassign [picture_point [expr { [$box xMin] / double($dbu) }] \
                 [expr { [$box yMax] / double($dbu) }] $scale] left top
      lassign [picture_point [expr { [$box xMax] / double($dbu) }] \
                 [expr { [$box yMin] / double($dbu) }] $scale] right bottom
      lappend drawing -fill none -stroke gold -strokewidth 2 \
        -draw "rectangle $left,$top $right,$bottom" \
        -stroke none -fill gold -pointsize $points -gravity NorthWest \
        -annotate +[expr { $left + 4 }]+[expr { $top + 3 }] [$region getName]
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lassign [picture_point [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] $scale] x y
    lappend drawing -stroke none -fill white -pointsize $points -gravity Center \
      -annotate [format "%+d%+d" [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]] \
      [short_name [$inst getName]]
  }

  exec magick $raw {*}$drawing $::env(PICTURE_PNG)
  if { [file size $::env(PICTURE_PNG)] <= $::env(PICTURE_BYTES) || $size < 200 } {
    break
  }
  set size [expr { round(0.85 * $size) }]
}
file delete $raw
