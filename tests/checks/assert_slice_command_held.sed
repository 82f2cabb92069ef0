# ============================================================================
# assert_slice_command_held.sed    the subband command falls after half a period
# ============================================================================

/end else if (phase == ISSUE_PHASE) begin/{
  N
  s/(phase == ISSUE_PHASE) begin\(\n *sb_valid <= reserve;\)/(phase[2:0] == ISSUE_PHASE[2:0]) begin\1/
}
