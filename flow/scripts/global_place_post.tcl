# ============================================================================
# global_place_post.tcl    spares, then scan chains, after global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
