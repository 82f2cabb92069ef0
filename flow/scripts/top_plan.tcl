# ============================================================================
# top_plan.tcl    top outline and partition places from their sizes
# ============================================================================

# Returns die, core and the lower-left corner of each partition in um, from
# south to north: slice 0, slice 1, the middle row (tracker west, top logic
# east), slice 2 and slice 3, and the box of the top's own logic. A strip of
# TOP_STRIP um inside the die edge holds the port buffers, and channels of
# TOP_CHANNEL um hold the top's buffers between the rows, and the bin
# ingest sits in the strip beside the tracker.
proc top_plan { } {
  set db     [ord::get_db]
  set dbu    [[$db getTech] getDbUnitsPerMicron]
  set strip  $::env(TOP_STRIP)
  set gap    $::env(TOP_CHANNEL)
  set margin $::env(CORE_MARGIN)

  set slice   [$db findMaster srs_slice]
  set tracker [$db findMaster srs_tracker]
  set slice_width    [expr { [$slice getWidth] / double($dbu) }]
  set slice_height   [expr { [$slice getHeight] / double($dbu) }]
  set tracker_width  [expr { [$tracker getWidth] / double($dbu) }]
  set tracker_height [expr { [$tracker getHeight] / double($dbu) }]

  # Core in whole sites and rows
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site ne "NULL" } {
      break
    }
  }
  set site_width [expr { [$site getWidth] / double($dbu) }]
  set row_height [expr { [$site getHeight] / double($dbu) }]
  set die_width  [expr { $slice_width + 2 * $strip }]
  set die_height [expr { 2 * $strip + 4 * $slice_height + $tracker_height + 4 * $gap }]
  set core_width  [expr { ceil(($die_width - 2 * $margin) / $site_width) * $site_width }]
  set core_height [expr { ceil(($die_height - 2 * $margin) / $row_height) * $row_height }]
  set die_width   [expr { $core_width + 2 * $margin }]
  set die_height  [expr { $core_height + 2 * $margin }]

  # Rows of partitions, south to north
  set y0 $strip
  set y1 [expr { $y0 + $slice_height + $gap }]
  set ym [expr { $y1 + $slice_height + $gap }]
  set y2 [expr { $ym + $tracker_height + $gap }]
  set y3 [expr { $y2 + $slice_height + $gap }]

  # Top logic east of the tracker, beyond a lane of TOP_LANE um for the
  # repeaters of the buses that cross the middle row
  set logic_x0 [expr { ceil(($strip + $tracker_width + $::env(TOP_LANE)) / $site_width) \
                         * $site_width }]
  set logic_x1 [expr { floor(($die_width - $strip) / $site_width) * $site_width }]

  # Ingest in the strip west of the tracker, beside the middle of the west
  # edge, where the bin streams' control ports meet
  set ingest_x0 [expr { $margin }]
  set ingest_x1 [expr { floor(($strip - [lindex $::env(MACRO_PLACE_HALO) 0]) / $site_width) * $site_width }]

  return [dict create \
    die            [list 0 0 $die_width $die_height] \
    core           [list $margin $margin [expr { $margin + $core_width }] \
                           [expr { $margin + $core_height }]] \
    strip          $strip \
    slice_height   $slice_height \
    tracker_height $tracker_height \
    slices         [list [list $strip $y0 MX] [list $strip $y1 MX] \
                         [list $strip $y2 R0] [list $strip $y3 R0]] \
    tracker        [list $strip $ym R0] \
    middle         [list $ym [expr { $ym + $tracker_height }]] \
    logic          [list $logic_x0 $ym $logic_x1 [expr { $ym + $tracker_height }]] \
    ingest         [list $ingest_x0 $ym $ingest_x1 [expr { $ym + $tracker_height }]]]
}
