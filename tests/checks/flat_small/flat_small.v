// ============================================================================
// flat_small.v    small top of the flat check cases
// ============================================================================

// u_b is clocked behind four hold buffers, far outside the arrival window.
module flat_small (clk, d, q);
  input clk;
  input d;
  output q;

  wire a_q;
  wire b_q;
  wire top_qn;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_b;

  flat_part u_a (.clk(clk), .d(d), .q(a_q));

  HB4xp67_ASAP7_75t_R clock_1 (.A(clk), .Y(clk_1));
  HB4xp67_ASAP7_75t_R clock_2 (.A(clk_1), .Y(clk_2));
  HB4xp67_ASAP7_75t_R clock_3 (.A(clk_2), .Y(clk_3));
  HB4xp67_ASAP7_75t_R clock_b (.A(clk_3), .Y(clk_b));
  flat_part u_b (.clk(clk_b), .d(a_q), .q(b_q));

  DFFHQNx1_ASAP7_75t_SL top_q (.CLK(clk), .D(b_q), .QN(top_qn));
  INVx1_ASAP7_75t_SL out_q (.A(top_qn), .Y(q));
endmodule
