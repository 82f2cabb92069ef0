// ============================================================================
// srs_reset_sync.sv    two-flop reset synchronizer
// ============================================================================

// Assertion is synchronized too, so that port outputs change only on a
// clock edge while the neighbouring blocks keep running.
module srs_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
