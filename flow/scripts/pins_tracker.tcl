# ============================================================================
# pins_tracker.tcl    tracker pins toward the slices and the top logic
# ============================================================================

source $::env(FLOW_SCRIPTS)/pin_groups.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr { [[$block getDieArea] dx] / double($dbu) }]
set split  [expr { round(0.45 * $width) }]
set end    [expr { round(0.95 * $width) }]

# Slices 0 and 1 below, slices 2 and 3 above
# Each broadcast leaves on one edge, the merge command south and the
# twiddles north, and the top fans it out to both halves. Both line up with
# the slices' own mg_*, tw_* and pp_out, dec_* pins.
set_io_pin_constraint -region bottom:0-$split -group -order \
  -pin_names [ports_by_prefix {pp_in0 pp_in1 dec0_ dec1_}]
set_io_pin_constraint -region bottom:$split-$end -group -order \
  -pin_names [ports_by_prefix {mg_}]
set_io_pin_constraint -region top:0-$split -group -order \
  -pin_names [ports_by_prefix {pp_in2 pp_in3 dec2_ dec3_}]
set_io_pin_constraint -region top:$split-$end -group -order \
  -pin_names [ports_by_prefix {tw_}]

# Top logic to the east
set_io_pin_constraint -region right:* -group -order \
  -pin_names [ports_by_prefix {tag_ sb_ rb_ clk rst_in scan_}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
