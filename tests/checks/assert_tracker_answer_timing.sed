# ============================================================================
# assert_tracker_answer_timing.sed    a register write gets no answer
# ============================================================================

s/rb_rvalid <= request_valid;/rb_rvalid <= request_valid \& ~write_now;/
