# ============================================================================
# spare_mix.tcl    cells of a spare cluster and their area
# ============================================================================

# The kit has no multiplexer, so AO22 and AOI22 serve as one.
set ::spare_mix {
  inv_a INVx1   inv_b INVx2   buf_a BUFx2   buf_b BUFx4
  nand2 NAND2x1 nor2  NOR2x1  aoi22 AOI22x1 oai22 OAI22x1
  ao22  AO22x1  xor2  XOR2x1  xnor2 XNOR2x1 fa    FAx1
  maj   MAJx2   ff_a  SDFHx1  ff_b  SDFHx1  tiehi TIEHIx1
  tielo TIELOx1
}

proc spare_master { kind vt } {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$vt]
  if { $master eq "NULL" } {
    utl::error FLW 930 "No spare master ${kind}_ASAP7_75t_$vt"
  }
  return $master
}

# Spare area in um2 for a count of logic cells: SPARE_SHARE percent of them
# in clusters, and the list field where SPARE_LIST_FIELD names one.
proc spare_area { logic_cells } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cluster 0.0
  foreach { label kind } $::spare_mix {
    set master [spare_master $kind R]
    set cluster [expr { $cluster + double([$master getWidth]) * [$master getHeight] }]
  }
  set count [expr { max(1, int(round($logic_cells * $::env(SPARE_SHARE) / 100.0 / ([llength $::spare_mix] / 2)))) }]
  set area [expr { $count * $cluster }]
  if { [info exists ::env(SPARE_LIST_FIELD)] } {
    foreach entry $::env(SPARE_LIST_FIELD) {
      lassign [split $entry :] kind number
      set master [spare_master $kind SL]
      set area [expr { $area + $number * double([$master getWidth]) * [$master getHeight] }]
    }
  }
  return [expr { $area / $dbu / $dbu }]
}
