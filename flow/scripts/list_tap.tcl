# ============================================================================
# list_tap.tcl    drive of the list entry that revision B reads
# ============================================================================

# Revision B's margin compare reads the last entry's power from spares
# beside the list. On the x1 flip-flops that load cost its loop 170 ps of
# clock-to-output, and a metal-only change cannot resize them later, so
# the base gives them the drive now.
if { [info exists ::env(LIST_TAP_MASTER)] && $::env(LIST_TAP_MASTER) ne "" } {
  lassign $::env(LIST_TAP_BITS) low high
  set master [[ord::get_db] findMaster $::env(LIST_TAP_MASTER)]
  if { $master eq "NULL" } {
    utl::error FLW 930 "No master $::env(LIST_TAP_MASTER) for the list's last entry"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^u_list\.list_power\\?\[(\d+)\\?\]} [$inst getName] -> bit]
         && $bit >= $low && $bit <= $high } {
      $inst swapMaster $master
      incr swapped
    }
  }
  if { $swapped != $high - $low + 1 } {
    utl::error FLW 931 "List entry flip-flops found: $swapped of [expr { $high - $low + 1 }]"
  }
  utl::report "List entry flip-flops on $::env(LIST_TAP_MASTER): $swapped"
}
