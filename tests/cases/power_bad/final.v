// final.v    a routed netlist of six cells, the fill left out, for power_groups.py's self-test
module power_bad (clk, d, q);
  input clk;
  input d;
  output q;
  wire clknet_0_clk;
  wire n1;
  wire n2;
  wire [63:0] rd;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clknet_0_clk), .D(d), .QN(n1));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clknet_0_clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(n2));
  fakeram_256x64 u_ram (.clk(clknet_0_clk), .ce_in(n1), .we_in(n2), .rd_out(rd));
  NAND2xp33_ASAP7_75t_R g0 (.A(n2), .B(rd[0]), .Y(q));
endmodule
