# ============================================================================
# synth_patch.tcl    a patch's logic onto the spare kinds
# ============================================================================

set input  [lindex $argv 0]
set output [lindex $argv 1]
set_thread_count 1

set platform $::env(FLOW_HOME)/platforms/asap7
set liberty  {}
foreach vt {RVT SLVT} {
  lappend liberty {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty {*}$liberty

# Only the kinds that the spares hold, in both of their thresholds
set_dont_use {*_ASAP7_75t_*}
foreach cell $::env(SYNTH_ONLY_CELLS) {
  unset_dont_use $cell
}

read_rtl -top spare_patch $input

# The caller's times at the ports, against a virtual clock
read_sdc $::env(SYNTH_PATCH_SDC)

synthesize -effort high
write_netlist $output
