# ============================================================================
# assert_slice_merge_spacing.sed    a second merge command at the capture
# ============================================================================

s/mg_valid <= issue_now;/mg_valid <= issue_now | capture_now;/
