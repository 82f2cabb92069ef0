# ============================================================================
# hold_missed_only.tcl    hold repair pads only ends that miss
# ============================================================================

# laypnr's repair_timing keeps slack in hand at ends that already meet the
# hold margin unless -hold_missed_only is given: at the top it added about
# 1,300 buffers after the last miss was mended. The flow's repair helper
# is wrapped once per session.
if { [info procs ::flow_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::flow_repair_timing_helper -hold_missed_only {*}$args
  }
}
