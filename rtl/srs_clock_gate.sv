// ============================================================================
// srs_clock_gate.sv    integrated clock gate of the kit
// ============================================================================

// The kit's cell is placed by name, so that synthesis keeps it and the
// layout sees one gate with a test enable.
module srs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
