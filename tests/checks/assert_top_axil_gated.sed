# ============================================================================
# assert_top_axil_gated.sed    write and read answers ignore the port gate
# ============================================================================

s/assign s_axil_bvalid  = bvalid_q \&\& port_open;/assign s_axil_bvalid  = bvalid_q;/
s/assign s_axil_rvalid  = rvalid_q \&\& port_open;/assign s_axil_rvalid  = rvalid_q;/
