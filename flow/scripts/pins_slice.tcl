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
set middle_end [expr { round(0.55 * $width) }]
set_io_pin_constraint -region bottom:0-$west_end -group -order \
  -pin_names [ports_by_prefix {pp_out dec_}]
set_io_pin_constraint -region bottom:$west_end-$middle_end -group -order \
  -pin_names [ports_by_prefix {mg_ tw_ sb_ clk rst_in scan_}]
set_io_pin_constraint -region bottom:$middle_end-$width -group -order \
  -pin_names [ports_by_prefix {res_}]

place_pins -hor_layers M4 -ver_layers M5 \
  -min_distance 2 -min_distance_in_tracks
