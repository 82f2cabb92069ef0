# ============================================================================
# size_top.tcl    top die and core from the partition sizes
# ============================================================================

source $::env(FLOW_SCRIPTS)/top_plan.tcl

set plan [top_plan]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" {*}[dict get $plan die]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[dict get $plan core]]

utl::report "Top die $::env(DIE_AREA), core $::env(CORE_AREA)"
