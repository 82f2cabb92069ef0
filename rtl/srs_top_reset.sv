// ============================================================================
// srs_top_reset.sv    reset stages and port gate of one domain
// ============================================================================

module srs_top_reset (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_a,
  output logic rst_c,
  output logic port_open
);

  logic rst_n_sync;
  logic rst_b;

  srs_reset_sync u_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n_pin),
    .rst_n_sync (rst_n_sync)
  );

  // fan-out stages
  always_ff @(posedge clk) begin
    rst_a <= !rst_n_sync;
    rst_b <= rst_a;
    rst_c <= rst_b;
  end

  // port gate
  always_ff @(posedge clk) begin
    port_open <= rst_n_sync && !rst_c;
  end

endmodule
