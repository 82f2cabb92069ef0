// ============================================================================
// srs_slice_ingest.sv    bin register, partial power and delay line
// ============================================================================

module srs_slice_ingest
  import srs_pkg::*;
(
  input  logic            clk,
  input  logic [127:0]    bin_tdata,
  input  logic            bin_tvalid,
  output logic [PP_W-1:0] pp_out,
  output logic [127:0]    bin_late
);

  localparam int LANES    = 2 * SLICE_PORTS;
  localparam int SQUARE_W = 2 * SAMPLE_W - 1;
  localparam int DELAY    = 10;

  function automatic logic [SQUARE_W-1:0] square(input logic signed [SAMPLE_W-1:0] value);
    logic signed [SQUARE_W-1:0] product;
    product = value * value;
    return product;
  endfunction

  // --------------------------------------------------------------------------
  // Port register (t)
  // --------------------------------------------------------------------------
  logic [127:0] bin_q;

  always_ff @(posedge clk) begin
    if (bin_tvalid) begin
      bin_q <= bin_tdata;
    end
  end

  // --------------------------------------------------------------------------
  // Partial power (t+1 to t+3)
  // --------------------------------------------------------------------------
  logic [LANES-1:0][SQUARE_W-1:0] square_q;
  logic [PP_W-1:0]                power_sum;
  logic [PP_W-1:0]                power_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      square_q[k] <= square(bin_q[SAMPLE_W*k +: SAMPLE_W]);
    end
  end

  always_comb begin
    power_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      power_sum = power_sum + PP_W'(square_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    power_q <= power_sum;
    pp_out  <= power_q;
  end

  // --------------------------------------------------------------------------
  // Delay line (t+1 to t+10)
  // --------------------------------------------------------------------------
  logic [DELAY-1:0][127:0] delay_q;

  always_ff @(posedge clk) begin
    delay_q[0] <= bin_q;
    for (int s = 1; s < DELAY; s++) begin
      delay_q[s] <= delay_q[s-1];
    end
  end

  assign bin_late = delay_q[DELAY-1];

endmodule
