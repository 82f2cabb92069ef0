# ============================================================================
# global_route_top.tcl    top clock trunk on M6 and M7
# ============================================================================

# From M4 up, the router led the branch from the middle to the south pair
# of slices round the tracker on thin layers: 29 ps slower at FF than the
# tree was balanced for, and 423 bin inputs then missed hold.
set_routing_layers -clock M6-M7

source $::env(FLOW_SCRIPTS)/hold_missed_only.tcl
