# ============================================================================
# supply_pins_top.tcl    supply pins on the M9 straps, bump grid
# ============================================================================

# The chip feeds the block from bumps over the whole die, so each M9 strap
# gets a pin under every bump site that it crosses. VDD and VSS sites
# alternate along a strap, SUPPLY_BUMP_PITCH apart for each rail.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr { round($::env(SUPPLY_BUMP_PITCH) * $dbu) }]
set land  [expr { round($::env(SUPPLY_BUMP_LENGTH) * $dbu) }]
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

  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M9" ||
           [$wire getDX] < [$wire getDY] / 4 && [$wire getDX] < $dbu } {
        continue
      }
      for { set y [expr { [$die yMin] + round($offset * $pitch) }] } \
          { $y + $land / 2 <= [$wire yMax] } { incr y $pitch } {
        if { $y - $land / 2 < [$wire yMin] } {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [expr { $y - $land / 2 }] \
          [$wire xMax] [expr { $y + $land / 2 }]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  utl::report [format "%s: %d pins on M9, %.1f um apart on each strap" $name $pins \
                 [expr { $pitch / double($dbu) }]]
}

source $::env(FLOW_SCRIPTS)/write_floorplan_def.tcl
