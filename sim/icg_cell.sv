// ============================================================================
// icg_cell.sv    behavioral model of the kit's clock gate
// ============================================================================

// Own simulations only. Sign-off and the netlist runs bring the kit's model,
// and a second definition of the cell would be an error there.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  // Enable latch, transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      open_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
