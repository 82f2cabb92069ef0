# ============================================================================
# assert_tracker_merge_period.sed    the merge reads the list in the first period after the window
# ============================================================================

s/READ_WAIT     = 5'd3;/READ_WAIT     = 5'd0;/
