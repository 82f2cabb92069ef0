// ============================================================================
// base.v           four gated flops and two on the clock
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
  wire low;
  wire write_n;
  wire [1:0] margin_d;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx2_ASAP7_75t_R \clockgate$_1  (.CLK(clk), .ENA(load), .SE(low), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R \u_regs.state[0]$_DFFE_PP_  (.CLK(gated), .D(data[0]), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R \u_regs.state[1]$_DFFE_PP_  (.CLK(gated), .D(data[1]), .QN(state[1]));
  DFFHQNx1_ASAP7_75t_R \u_regs.state[2]$_DFFE_PP_  (.CLK(gated), .D(data[2]), .QN(state[2]));
  DFFHQNx1_ASAP7_75t_R \u_regs.state[3]$_DFFE_PP_  (.CLK(gated), .D(data[3]), .QN(state[3]));
  INVx1_ASAP7_75t_R inv (.A(write), .Y(write_n));
  AO22x1_ASAP7_75t_R mux0 (.A1(write), .A2(data[0]), .B1(write_n), .B2(margin[0]), .Y(margin_d[0]));
  AO22x1_ASAP7_75t_R mux1 (.A1(write), .A2(data[1]), .B1(write_n), .B2(margin[1]), .Y(margin_d[1]));
  DFFHQNx1_ASAP7_75t_R \u_regs.margin[0]$_DFFE_PP_  (.CLK(clk), .D(margin_d[0]), .QN(margin[0]));
  DFFHQNx1_ASAP7_75t_R \u_regs.margin[1]$_DFFE_PP_  (.CLK(clk), .D(margin_d[1]), .QN(margin[1]));
endmodule
