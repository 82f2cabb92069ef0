# ============================================================================
# cts_post.tcl    memories on the tree, constraints again, repair
# ============================================================================

# Memory clock pins to the nearest register's leaf net
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
foreach pin $::memory_clock_pins {
  lassign $pin iterm root
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best     NULL
  set distance inf
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    set box [$clock getBBox]
    set fx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set fy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set d [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $d < $distance } {
      set distance $d
      set best     [$clock getNet]
    }
  }
  $iterm connect $best
  utl::report [format "%s/clk on %s, %.1f um from its register" \
                 [[$iterm getInst] getName] [$best getName] \
                 [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
}

# Spare flip-flops
# The tree is built, so repair and recovery now leave them as they stand.
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::report "Spare flip-flops held: $spare_flops"

# Constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Setup and hold at both corners
if { [info exists ::env(REPAIR_HOOK)] } {
  source $::env(REPAIR_HOOK)
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement
check_placement -verbose

report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_clock_latency > $::env(REPORTS_DIR)/4_cts_latency.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
