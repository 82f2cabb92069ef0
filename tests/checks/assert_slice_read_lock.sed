# ============================================================================
# assert_slice_read_lock.sed    the merge reads the set that the next window writes
# ============================================================================

s/mg_parity <= merge_parity;/mg_parity <= ~merge_parity;/
