// ============================================================================
// flat_part.v    small partition of the flat check cases, mostly SLVT
// ============================================================================

module flat_part (clk, d, q);
  input clk;
  input d;
  output q;

  wire list_d;
  wire list_qn;
  wire mid;

  DFFHQNx1_ASAP7_75t_SL in_q (.CLK(clk), .D(d), .QN(mid));
  XOR2xp5_ASAP7_75t_SL list_next (.A(mid), .B(list_qn), .Y(list_d));
  DFFHQNx1_ASAP7_75t_SL list_q (.CLK(clk), .D(list_d), .QN(list_qn));
  INVx1_ASAP7_75t_R out_q (.A(list_qn), .Y(q));
endmodule
