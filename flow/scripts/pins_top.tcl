# ============================================================================
# pins_top.tcl    top ports beside the partitions they serve
# ============================================================================

source $::env(FLOW_SCRIPTS)/top_plan.tcl
source $::env(FLOW_SCRIPTS)/pin_groups.tcl

set plan [top_plan]
lassign [dict get $plan die] die_x0 die_y0 die_width die_height

# Bin streams west
# Each data bit sits level with its slice's pin, so that it runs straight
# across the strip, and the stream's other signals follow toward the middle
# row, where the top's ingest checks them.
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set slice  [[ord::get_db] findMaster srs_slice]
set height [dict get $plan slice_height]
foreach index {0 1 2 3} place [dict get $plan slices] {
  lassign $place x y orientation
  set low  $die_height
  set high 0
  for { set bit 0 } { $bit < 128 } { incr bit } {
    set box   [[$slice findMTerm "bin_tdata\[$bit\]"] getBBox]
    set level [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $orientation eq "MX" } {
      set level [expr { $height - $level }]
    }
    set level [expr { $y + $level }]
    place_pin -pin_name "s_bin${index}_tdata\[$bit\]" -layer M4 -location [list 0 $level] \
      -force_to_die_boundary
    set low  [expr { min($low, $level) }]
    set high [expr { max($high, $level) }]
  }
  if { $orientation eq "MX" } {
    set region left:[expr { $high + 0.5 }]-[expr { $high + 8 }]
  } else {
    set region left:[expr { $low - 8 }]-[expr { $low - 0.5 }]
  }
  set_io_pin_constraint -region $region -group -order \
    -pin_names [ports_by_prefix [list s_bin${index}_tvalid s_bin${index}_tlast \
                                      s_bin${index}_tuser s_bin${index}_tready]]
}

# Queries and channel stream east, beside the middle row
lassign [dict get $plan middle] y0 y1
set_io_pin_constraint -region right:$y0-$y1 -group -order \
  -pin_names [ports_by_prefix {s_qry_ m_chn_}]

# Register slave north, over the top logic
set strip  [dict get $plan strip]
set centre [expr { $die_width / 2 }]
set_io_pin_constraint -region top:$centre-[expr { $die_width - $strip }] -group -order \
  -pin_names [ports_by_prefix {s_axil_}]

# Scan chains west
# Chains 2k and 2k+1 pass through slice k, whose scan pins lie on its edge
# toward the middle row, so their ports sit in the channel beside that edge.
# The tracker's chains (8, 9) and the top's own (10, 11) sit beside the
# middle row.
set gap $::env(TOP_CHANNEL)
foreach index {0 1 2 3} place [dict get $plan slices] {
  lassign $place x y orientation
  if { $orientation eq "MX" } {
    set region left:[expr { $y + $height + 1 }]-[expr { $y + $height + $gap - 1 }]
  } else {
    set region left:[expr { $y - $gap + 1 }]-[expr { $y - 1 }]
  }
  set chains [list [expr { 2 * $index }] [expr { 2 * $index + 1 }]]
  set_io_pin_constraint -region $region -group -order \
    -pin_names [concat [lmap chain $chains { format "scan_in\[%d\]" $chain }] \
                       [lmap chain $chains { format "scan_out\[%d\]" $chain }]]
}
set_io_pin_constraint -region left:[expr { $y0 + 1 }]-[expr { $y1 - 1 }] -group -order \
  -pin_names [concat [lmap chain {8 9 10 11} { format "scan_in\[%d\]" $chain }] \
                     [lmap chain {8 9 10 11} { format "scan_out\[%d\]" $chain }]]

# Clocks and resets mid-south, scan enable beside them
set_io_pin_constraint -region bottom:[expr { $centre - 5 }]-[expr { $centre + 5 }] \
  -group -order -pin_names [ports_by_prefix {clk axil_clk rst_n axil_rst_n}]
set_io_pin_constraint -region bottom:[expr { $centre - 15 }]-[expr { $centre - 6 }] \
  -pin_names scan_en

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
