# ============================================================================
# pins_tracker.tcl    tracker pins toward the slices and the top logic
# ============================================================================

source $::env(FLOW_SCRIPTS)/pin_groups.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr { [[$block getDieArea] dx] / double($dbu) }]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]
set split  [expr { round(0.45 * $width) }]

# Slices 0 and 1 below, slices 2 and 3 above
# Each pair's own signals line up with the slices' pp_out and dec_* pins.
set_io_pin_constraint -region bottom:0-$split -group -order \
  -pin_names [ports_by_prefix {pp_in0 pp_in1 dec0_ dec1_}]
set_io_pin_constraint -region top:0-$split -group -order \
  -pin_names [ports_by_prefix {pp_in2 pp_in3 dec2_ dec3_}]

# Broadcasts and top logic to the east
# The merge command and the twiddles go to all four slices. They leave on
# the east edge, into the top's repeater lane beside the tracker, so that
# neither half has to cross the tracker; the merge command faces the lower
# half and the twiddles the upper one.
set low  [expr { round(0.30 * $height) }]
set high [expr { round(0.60 * $height) }]
set_io_pin_constraint -region right:0-$low -group -order \
  -pin_names [ports_by_prefix {mg_}]
set_io_pin_constraint -region right:$low-$high -group -order \
  -pin_names [ports_by_prefix {tag_ sb_ rb_ clk rst_in scan_}]
set_io_pin_constraint -region right:$high-$height -group -order \
  -pin_names [ports_by_prefix {tw_}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
