# ============================================================================
# assert_tracker_decision_of_bin.sed    the insert decision leaves reset high
# ============================================================================

/if (rst) begin/{
  N
  s/dec_insert <= 1'b0;/dec_insert <= 1'b1;/
}
