# ============================================================================
# assert_tracker_twiddles_held.sed    the twiddles load in every cycle
# ============================================================================

s/end else if (phase == PHASE_LOAD) begin/end else begin/
