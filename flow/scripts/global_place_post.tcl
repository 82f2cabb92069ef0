# ============================================================================
# global_place_post.tcl    spares and scan chains after global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/list_tap.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
