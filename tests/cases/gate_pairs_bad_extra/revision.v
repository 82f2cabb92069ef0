// ============================================================================
// revision.v       the margin flops behind a gate of their own
// ============================================================================

module small (clk, scan_en, load, write, data, state, margin);
  input clk;
  input scan_en;
  input load;
  input write;
  input [3:0] data;
  output [3:0] state;
  output [1:0] margin;
  wire gated;
  wire margin_clk;
  wire low;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx2_ASAP7_75t_R \clockgate$_1  (.CLK(clk), .ENA(load), .SE(low), .GCLK(gated));
  ICGx2_ASAP7_75t_R \clockgate$_2  (.CLK(clk), .ENA(write), .SE(low), .GCLK(margin_clk));
  DFFHQNx1_ASAP7_75t_R \u_regs.state[0]$_DFFE_PP_  (.CLK(gated), .D(data[0]), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R \u_regs.state[1]$_DFFE_PP_  (.CLK(gated), .D(data[1]), .QN(state[1]));
  DFFHQNx1_ASAP7_75t_R \u_regs.state[2]$_DFFE_PP_  (.CLK(gated), .D(data[2]), .QN(state[2]));
  DFFHQNx1_ASAP7_75t_R \u_regs.state[3]$_DFFE_PP_  (.CLK(gated), .D(data[3]), .QN(state[3]));
  DFFHQNx1_ASAP7_75t_R \u_regs.margin[0]$_DFFE_PP_  (.CLK(margin_clk), .D(data[0]), .QN(margin[0]));
  DFFHQNx1_ASAP7_75t_R \u_regs.margin[1]$_DFFE_PP_  (.CLK(margin_clk), .D(data[1]), .QN(margin[1]));
endmodule
