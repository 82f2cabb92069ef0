# ============================================================================
# assert_top_buffer_bound.sed    a subband starts without room reserved
# ============================================================================

s/assign room = free >= CREDIT_W'(NUM_SLICES);/assign room = 1'b1;/
