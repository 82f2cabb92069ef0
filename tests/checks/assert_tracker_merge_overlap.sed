# ============================================================================
# assert_tracker_merge_overlap.sed    the last sixteen bins of a window carry tlast
# ============================================================================

s/stage_last  <= check_index == LAST_BIN;/stage_last  <= check_index[6:4] == 3'b111;/
