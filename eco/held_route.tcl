# ============================================================================
# held_route.tcl    route listed nets around held special wiring
# ============================================================================

proc setting {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [setting HELD_MACROS fakeram7_64x256] {
  read_lef $lef_dir/$macro.lef
}

read_def $::env(HELD_SCRATCH)

# Nets in the scratch DEF
set block [ord::get_db_block]
set held 0
set open 0
set wired {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    incr held
  } elseif { [$net getWire] ne "NULL" } {
    lappend wired [$net getName]
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr open
  }
}
puts "held_route: $open nets to route, $held special nets held"

# A regular net that already has wires would be moved by the router.
if { [llength $wired] > 0 } {
  puts "held_route: ERROR [llength $wired] regular nets carry wiring, first [lindex $wired 0]"
  exit 2
}
if { $open == 0 } {
  puts "held_route: ERROR no regular net of two pins or more"
  exit 2
}

# Routing
set_routing_layers -signal [setting HELD_BOTTOM M2]-[setting HELD_TOP M6]

set start [clock milliseconds]
global_route -verbose
puts [format "held_route: global route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set drc_file $::env(HELD_DRC)
file delete -force $drc_file
set start [clock milliseconds]
detailed_route -output_drc $drc_file -verbose 1
puts [format "held_route: detailed route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

write_def $::env(HELD_ROUTED)

# Markers and antennas
if { ![file exists $drc_file] } {
  puts "held_route: ERROR the router wrote no marker file"
  exit 2
}
set markers 0
set handle [open $drc_file]
foreach line [split [read $handle] "\n"] {
  if { [string match "violation type:*" $line] } {
    incr markers
  }
}
close $handle
puts "held_route: DRC markers $markers"

set antennas [check_antennas]
puts "held_route: nets over the antenna ratio $antennas"
exit [expr {$markers > 0 || $antennas > 0 ? 1 : 0}]
