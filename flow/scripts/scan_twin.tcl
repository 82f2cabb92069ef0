# ============================================================================
# scan_twin.tcl    scan flop that replaces a plain flop
# ============================================================================

# DFFHQNx2_ASAP7_75t_L gives SDFHx2_ASAP7_75t_L. The flops with Q have one
# drive only (x4), and so do their twins. Cells without a twin give NULL.
proc scan_twin { master_name } {
  if { ![regexp {^DFF([HL])QN?x([0-9])_(ASAP7_75t_\w+)$} $master_name \
           -> edge drive suffix] } {
    return NULL
  }
  return [[ord::get_db] findMaster "SDF${edge}x${drive}_${suffix}"]
}
