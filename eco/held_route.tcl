# ============================================================================
# held_route.tcl    route listed nets around held special wiring
# ============================================================================

proc setting {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Marker boxes of a DRC report, in database units
proc marker_boxes { file dbu } {
  if { ![file exists $file] } {
    puts "held_route: ERROR no marker file $file"
    exit 2
  }
  set boxes {}
  set markers 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr markers
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
    }
  }
  close $handle
  if { [llength $boxes] != $markers } {
    puts "held_route: ERROR $file holds $markers markers and [llength $boxes] boxes"
    exit 2
  }
  return $boxes
}

proc near_markers { wire boxes halo } {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set box [$shape getBox]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if { [$box xMin] <= $x2 + $halo && $x1 - $halo <= [$box xMax] &&
           [$box yMin] <= $y2 + $halo && $y1 - $halo <= [$box yMax] } {
        return 1
      }
    }
  }
  return 0
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [setting HELD_MACROS fakeram7_64x256] {
  read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Check of a finished DEF
# ----------------------------------------------------------------------------
# The router counts no fault on fixed wire, and a kept piece may have lost
# the area that a dropped one gave it, so the whole layout is checked.
if { [setting HELD_VERIFY ""] ne "" } {
  read_def $::env(HELD_VERIFY)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set check_file $::env(HELD_DRC)
  file delete -force $check_file
  drt::check_drc -output_file $check_file
  set markers [llength [marker_boxes $check_file $dbu]]
  puts "held_route: DRC markers of the rule check on the whole layout $markers"
  set antennas [check_antennas]
  puts "held_route: nets over the antenna ratio $antennas"
  exit [expr {$markers > 0 || $antennas > 0 ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
read_def $::env(HELD_SCRATCH)

# Nets in the scratch DEF
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bottom [setting HELD_BOTTOM M2]
set top [setting HELD_TOP M6]
set top_level [[$tech findLayer $top] getRoutingLevel]
set held 0
set kept {}
set high {}
set open 0
set wired {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    incr held
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set moving 0
    set level 0
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
           $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
        if { [$decoder getWireType] ne "FIXED" } {
          set moving 1
        }
        set level [expr { max($level, [[$decoder getLayer] getRoutingLevel]) }]
      } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
        set level [expr { max($level, [[[$decoder getTechVia] getTopLayer] getRoutingLevel]) }]
      } elseif { $op == $odb::dbWireDecoder_VIA } {
        set level [expr { max($level, [[[$decoder getVia] getTopLayer] getRoutingLevel]) }]
      }
    }
    if { $moving } {
      lappend wired [$net getName]
      continue
    }
    lappend kept [$net getName]
    if { $level > $top_level } {
      lappend high [$net getName]
    }
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr open
  }
}
puts "held_route: $open nets to route, [llength $kept] of them with kept fixed wiring\
  ([llength $high] above $top), $held special nets held"

# Only fixed wiring stays put: the router would move any other.
if { [llength $wired] > 0 } {
  puts "held_route: ERROR [llength $wired] regular nets carry wiring that is not fixed, first [lindex $wired 0]"
  exit 2
}
if { $open == 0 } {
  puts "held_route: ERROR no regular net of two pins or more"
  exit 2
}

# Routing
# The router does not see that kept wiring above the top layer joins the
# pieces below it, and closes rings around it on the routed layers. Those
# rings are opened after the route (held_route.py rings), since a router
# that may use the upper layers taps the kept wiring there with new vias.
set_routing_layers -signal $bottom-$top

set start [clock milliseconds]
global_route -verbose
puts [format "held_route: global route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Pins that an earlier try of the router found shut in by kept wiring
# (HELD_SHUT_PINS, INSTANCE/PIN each) have the kept wiring around them taken
# out before the route, and their nets are routed whole.
set dbu [$block getDbUnitsPerMicron]
set released {}
set shut_boxes {}
set pin_halo [expr { round([setting HELD_SHUT_HALO 1.0] * $dbu) }]
foreach pin [setting HELD_SHUT_PINS ""] {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" } {
    puts "held_route: ERROR no pin $pin"
    exit 2
  }
  set box [[$inst findITerm $term_name] getBBox]
  lappend shut_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $shut_boxes] > 0 } {
  foreach name $kept {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" && [near_markers $wire $shut_boxes $pin_halo] } {
      odb::dbWire_destroy $wire
      lappend released $name
    }
  }
  puts "held_route: [llength $released] nets released around [llength $shut_boxes] shut pins: [join $released]"
  global_route
}

set drc_file $::env(HELD_DRC)
file delete -force $drc_file
set start [clock milliseconds]
detailed_route -output_drc $drc_file -verbose 1
puts [format "held_route: detailed route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Release of kept wiring
# Kept wiring cannot give way, and beside crowded pins it can leave markers
# that the router cannot clear. The kept wiring of each net beside a marker
# is then taken out and the net is routed again whole, nets whose kept
# wiring stays on the routed layers first.
set halo [expr { round([setting HELD_RELEASE_HALO 0.2] * $dbu) }]
set low [lmap name $kept { if { $name in $high } continue; set name }]
for { set round 1 } { $round <= [setting HELD_RELEASE_ROUNDS 3] } { incr round } {
  set boxes [marker_boxes $drc_file $dbu]
  if { [llength $boxes] == 0 } {
    break
  }
  set chosen {}
  foreach group [list $low $high] {
    foreach name $group {
      set wire [[$block findNet $name] getWire]
      if { $name ni $released && $wire ne "NULL" && [near_markers $wire $boxes $halo] } {
        lappend chosen $name
      }
    }
    if { [llength $chosen] > 0 } {
      break
    }
  }
  if { [llength $chosen] == 0 } {
    break
  }
  foreach name $chosen {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    lappend released $name
  }
  set above [lmap name $chosen { if { $name ni $high } continue; set name }]
  puts "held_route: round $round releases [llength $chosen] nets beside [llength $boxes] markers,\
    [llength $above] with kept wiring above $top: [join $chosen]"
  set start [clock milliseconds]
  global_route
  file delete -force $drc_file
  detailed_route -output_drc $drc_file -verbose 1
  puts [format "held_route: round $round route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}
set handle [open [setting HELD_RELEASED released.txt] w]
foreach name $released {
  puts $handle $name
}
close $handle

write_def $::env(HELD_ROUTED)

set markers [llength [marker_boxes $drc_file $dbu]]
puts "held_route: DRC markers $markers, [llength $released] nets released"
exit [expr {$markers > 0 ? 1 : 0}]
