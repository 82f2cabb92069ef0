# ============================================================================
# reset_x_bad.sed    out_valid keeps its value in reset
# ============================================================================

# out_valid stands behind m_chn_tvalid.
/if (rst) begin/{
  N
  s/out_valid <= 1'b0;/out_valid <= out_valid;/
}
