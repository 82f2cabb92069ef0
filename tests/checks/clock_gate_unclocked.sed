# ============================================================================
# clock_gate_unclocked.sed    u_b's clock gated from a data input
# ============================================================================

s/HB4xp67_ASAP7_75t_R clock_b (\.A(clk_3), \.Y(clk_b));/ICGx2_ASAP7_75t_R clock_b (.CLK(d), .ENA(clk_3), .SE(clk_3), .GCLK(clk_b));/
