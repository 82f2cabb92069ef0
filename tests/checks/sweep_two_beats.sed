# ============================================================================
# sweep_two_beats.sed    a window number counts after two beats
# ============================================================================

s/confirmed\[k\] = current_known\[k\] && (run_length\[k\] == 2'd2) &&/confirmed[k] = current_known[k] \&\& (run_length[k] == 2'd1) \&\&/
s/(run_length_next\[k\] == 2'd3) && (number\[k\] != current_number\[k\]);/(run_length_next[k] == 2'd2) \&\& (number[k] != current_number[k]);/
