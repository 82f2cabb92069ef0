# ============================================================================
# assert_tracker_list_packed.sed    a new window keeps the entries of the last
# ============================================================================

s/entry_live\[i\] = list_valid\[i\] & ~list_restart;/entry_live[i] = list_valid[i];/
