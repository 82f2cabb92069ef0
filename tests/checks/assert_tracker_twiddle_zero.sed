# ============================================================================
# assert_tracker_twiddle_zero.sed    an invalid tap gets a cosine of 1
# ============================================================================

s/<= tap_valid\[i\] ? cos_value\[i\] : '0;/<= tap_valid[i] ? cos_value[i] : TW_W'(1);/
