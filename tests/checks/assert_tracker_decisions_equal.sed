# ============================================================================
# assert_tracker_decisions_equal.sed    slice 3 gets another entry
# ============================================================================

s/assign dec3_slot   = slice_slot\[3\];/assign dec3_slot   = slice_slot[3] ^ 3'd1;/
