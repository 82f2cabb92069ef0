// ============================================================================
// srs_mac.sv    complex multiply-accumulate for two ports
// ============================================================================

module srs_mac
  import srs_pkg::*;
(
  input  logic                    clk,
  input  logic [2*SAMPLE_W-1:0]   gain,
  input  logic [TW_W-1:0]         twiddle_re,
  input  logic [TW_W-1:0]         twiddle_im,
  input  logic                    half,
  input  logic                    first,
  output logic [1:0][ACC_W-1:0]   acc_re,
  output logic [1:0][ACC_W-1:0]   acc_im
);

  localparam int PROD_W = SAMPLE_W + TW_W;

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic signed [SAMPLE_W-1:0] gain_re;
  logic signed [SAMPLE_W-1:0] gain_im;
  logic signed [TW_W-1:0]     tw_re;
  logic signed [TW_W-1:0]     tw_im;
  logic signed [PROD_W-1:0]   re_re_q;
  logic signed [PROD_W-1:0]   im_im_q;
  logic signed [PROD_W-1:0]   re_im_q;
  logic signed [PROD_W-1:0]   im_re_q;

  assign gain_re = gain[SAMPLE_W-1:0];
  assign gain_im = gain[2*SAMPLE_W-1:SAMPLE_W];
  assign tw_re   = twiddle_re;
  assign tw_im   = twiddle_im;

  always_ff @(posedge clk) begin
    re_re_q <= gain_re * tw_re;
    im_im_q <= gain_im * tw_im;
    re_im_q <= gain_re * tw_im;
    im_re_q <= gain_im * tw_re;
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  logic signed [ACC_W-1:0] base_re;
  logic signed [ACC_W-1:0] base_im;
  logic signed [ACC_W-1:0] sum_re;
  logic signed [ACC_W-1:0] sum_im;

  assign base_re = first ? '0 : acc_re[half];
  assign base_im = first ? '0 : acc_im[half];
  assign sum_re  = base_re + ACC_W'(re_re_q) - ACC_W'(im_im_q);
  assign sum_im  = base_im + ACC_W'(re_im_q) + ACC_W'(im_re_q);

  always_ff @(posedge clk) begin
    acc_re[half] <= sum_re;
    acc_im[half] <= sum_im;
  end

endmodule
