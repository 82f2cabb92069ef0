# ============================================================================
# supply_pins_top.tcl    supply pins under a bump grid on M9
# ============================================================================

# The chip feeds the block from bumps over the whole die. Each rail's bumps
# lie on a square grid of SUPPLY_BUMP_PITCH, VDD and VSS offset by half a
# pitch both ways, and each bump's pad of SUPPLY_BUMP_LENGTH lands on the
# M9 straps of its rail under it, which become the pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr { round($::env(SUPPLY_BUMP_PITCH) * $dbu) }]
set pad   [expr { round($::env(SUPPLY_BUMP_LENGTH) * $dbu) }]
set die   [$block getDieArea]

foreach name { VDD VSS } offset { 0.25 0.75 } {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # Straps of the rail on M9; pieces from channel repair are left out
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" &&
           [$wire getDX] >= $dbu / 2 && [$wire getDY] >= 20 * $dbu } {
        lappend straps $wire
      }
    }
  }

  set bumps 0
  set pins  0
  for { set x [expr { [$die xMin] + round($offset * $pitch) }] } { $x < [$die xMax] } { incr x $pitch } {
    for { set y [expr { [$die yMin] + round($offset * $pitch) }] } { $y + $pad / 2 <= [$die yMax] } \
        { incr y $pitch } {
      set landed 0
      foreach wire $straps {
        set centre [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
        if { abs($centre - $x) > $pad / 2 || [$wire yMin] > $y - $pad / 2 ||
             [$wire yMax] < $y + $pad / 2 } {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [expr { $y - $pad / 2 }] \
          [$wire xMax] [expr { $y + $pad / 2 }]
        $bpin setPlacementStatus FIRM
        incr pins
        set landed 1
      }
      incr bumps $landed
    }
  }
  utl::report [format "%s: %d bumps %.1f um apart, %d pin shapes on M9" $name $bumps \
                 [expr { $pitch / double($dbu) }] $pins]
}

# The grid stands: the M5 keep-outs at the partitions' pins (pdn_top.tcl)
# go, so that the router reaches the pins through them.
foreach keepout $::pdn_pin_keepouts {
  odb::dbObstruction_destroy $keepout
}
utl::report [format "%d M5 keep-outs removed" [llength $::pdn_pin_keepouts]]

source $::env(FLOW_SCRIPTS)/write_floorplan_def.tcl
