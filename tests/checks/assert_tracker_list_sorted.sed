# ============================================================================
# assert_tracker_list_sorted.sed    a bin goes in above the first weaker entry
# ============================================================================

s/(bin_power > list_power\[i\])/(bin_power < list_power[i])/
