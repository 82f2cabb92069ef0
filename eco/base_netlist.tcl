# ============================================================================
# base_netlist.tcl    base database's netlist for the cone patch
# ============================================================================

read_db $::env(RESULTS_DIR)/6_0_base.odb
write_verilog $::env(RESULTS_DIR)/6_0_base.v
