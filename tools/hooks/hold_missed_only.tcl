# ============================================================================
# hold_missed_only.tcl    hold repair pads only ends that miss
# ============================================================================

# laypnr's repair_timing keeps slack in hand at ends that already meet the
# hold margin unless -hold_missed_only is given: at the top it added about
# 1,300 buffers after the last miss was mended. The flow's repair helper
# is wrapped once per session.
#
# Hold cells: the platform bars the kit's delay cells (HB1xp67 to HB4xp67)
# with every other *xp* cell. Where HOLD_REPAIR_CELLS names them, a repair
# of both kinds runs as setup repair with the platform's choice of cells,
# then hold repair with the named cells free as well, which are barred
# again afterwards. A delay cell then does the work of two or three
# buffers; setup repair never takes one.
if { [info procs ::flow_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    if { ![info exists ::env(HOLD_REPAIR_CELLS)] || $::env(HOLD_REPAIR_CELLS) eq "" ||
         "-setup" in $args || "-hold" in $args } {
      ::flow_repair_timing_helper -hold_missed_only {*}$args
      return
    }
    set cells [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
    ::flow_repair_timing_helper -hold_missed_only -setup {*}$args
    unset_dont_use $cells
    ::flow_repair_timing_helper -hold_missed_only -hold {*}$args
    set_dont_use $cells
  }
}
