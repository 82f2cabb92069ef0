# ============================================================================
# pins_slice.tcl    slice pins by interface
# ============================================================================

source $::env(FLOW_SCRIPTS)/pin_groups.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr { [[$block getDieArea] dx] / double($dbu) }]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]

# Bin stream from the top's west edge, near the middle row, where the top
# checks the streams' other signals
set_io_pin_constraint -region left:0-[expr { round(0.4 * $height) }] -group -order \
  -pin_names [ports_by_prefix {bin_tdata bin_tvalid}]

# Edge toward the middle row, west to east
# The south edge faces the middle row: the top places slices 0 and 1 mirrored
# (MX) below it and slices 2 and 3 as drawn above it. The parts line up with
# the tracker's pins (west) and the gather (east).
set west_end   [expr { round(0.25 * $width) }]
set middle_end [expr { round(0.50 * $width) }]
set_io_pin_constraint -region bottom:0-$west_end -group -order \
  -pin_names [ports_by_prefix {pp_out dec_}]

# Broadcasts and results evenly over their parts
# The top runs the farther slices' buses over the nearer slice on M7 and
# reaches the pins from the channel; packed pins crowd both, and the
# repeaters gather at the ends of the groups.
proc spread_pins { names x0 x1 } {
  set step [expr { ($x1 - $x0) / ([llength $names] - 1) }]
  foreach name $names index [lsearch -all $names *] {
    place_pin -pin_name $name -layer M5 -location [list [expr { $x0 + $index * $step }] 0] \
      -force_to_die_boundary
  }
}
spread_pins [ports_by_prefix {mg_ tw_ sb_ clk rst_in scan_}] [expr { $west_end + 1.0 }] \
  [expr { $middle_end - 1.0 }]
spread_pins [ports_by_prefix {res_}] [expr { $middle_end + 1.0 }] [expr { $width - 1.0 }]

place_pins -hor_layers M4 -ver_layers M5 \
  -min_distance 2 -min_distance_in_tracks
