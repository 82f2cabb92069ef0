# ============================================================================
# assert_tracker_twiddle_zero.sed    an invalid tap keeps its cosine
# ============================================================================

s/<= tap_valid\[i\] ? cos_value\[i\] : '0;/<= cos_value[i];/
