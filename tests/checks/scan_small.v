// ============================================================================
// scan_small.v    hand-stitched level with two scan chains
// ============================================================================

// Chain 0: f0, f1, an inverter, f2 and a buffer to scan_out[0].
// Chain 1: f3 and f4, whose output also feeds an inverter. Both are clocked
// through the clock gate g0, whose enable d[1] is held low in the shift.
module scan_small (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [4:0] d;
  output [1:0] q;

  wire f0_qn;
  wire f1_qn;
  wire f1_q;
  wire f2_qn;
  wire f3_qn;
  wire f4_qn;
  wire enable;
  wire gated_clk;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d[0]), .SE(enable), .SI(scan_in[0]), .QN(f0_qn));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(f0_qn), .SE(enable), .SI(f0_qn), .QN(f1_qn));
  INVx1_ASAP7_75t_R f1_scan_q (.A(f1_qn), .Y(f1_q));
  SDFHx1_ASAP7_75t_SL f2 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(f1_q), .QN(f2_qn));
  BUFx2_ASAP7_75t_R out0_buffer (.A(f2_qn), .Y(scan_out[0]));

  ICGx2_ASAP7_75t_R g0 (.CLK(clk), .ENA(d[1]), .SE(enable), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R f3 (.CLK(gated_clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(f3_qn));
  SDFHx2_ASAP7_75t_L f4 (.CLK(gated_clk), .D(d[4]), .SE(enable), .SI(f3_qn), .QN(f4_qn));
  INVx1_ASAP7_75t_R q0 (.A(f4_qn), .Y(q[0]));
  assign scan_out[1] = f4_qn;
  assign q[1] = f1_q;
endmodule
