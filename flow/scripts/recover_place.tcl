# ============================================================================
# recover_place.tcl    buffers out and cells down at placement
# ============================================================================

# The strongest-bin list keeps its cells as synthesis sized them: its loop
# holds the slack that revision B's margin compare needs.
source $::env(FLOW_SCRIPTS)/list_cone.tcl
set kept [lmap inst [list_cone_cells] { get_cells [$inst getName] }]

# Spare flip-flops are left out by name; the gates are dont_touch already.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && ![$inst isDoNotTouch] } {
    lappend kept [get_cells [$inst getName]]
  }
}
if { [llength $kept] > 0 } {
  set_dont_touch $kept
}
utl::report "Recovery at placement leaves [llength $kept] list update cells and spare flip-flops as they are"

estimate_parasitics -placement
# Logic keeps its form, so that equivalence and revision B's cone patch
# pair the layout with synthesis gate for gate.
repair_timing -recover_power $::env(RECOVER_PLACE_SHARE) -skip_vt_swap -skip_remap

if { [llength $kept] > 0 } {
  unset_dont_touch $kept
}
