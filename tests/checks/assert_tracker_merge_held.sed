# ============================================================================
# assert_tracker_merge_held.sed    the merge command follows every period
# ============================================================================

/mg_valid <= issue_now;/{
  n
  s/if (issue_now) begin/if (1'b1) begin/
}
