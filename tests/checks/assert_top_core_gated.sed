# ============================================================================
# assert_top_core_gated.sed    bin tready ignores the port gate
# ============================================================================

s/assign bin_tready    = ready_q & {NUM_SLICES{port_open}};/assign bin_tready    = ready_q;/
