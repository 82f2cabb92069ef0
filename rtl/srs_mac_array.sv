// ============================================================================
// srs_mac_array.sv    subband reconstruction of the slice's eight ports
// ============================================================================

module srs_mac_array
  import srs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [PHASE_W-1:0]              phase,

  // subband command and twiddles
  input  logic                            sb_valid,
  input  logic [USER_W-1:0]               sb_user,
  input  logic [NUM_TAPS-1:0]             tw_valid,
  input  logic [TW_W*NUM_TAPS-1:0]        tw_re,
  input  logic [TW_W*NUM_TAPS-1:0]        tw_im,

  // gain banks
  output logic                            recon_read,
  output logic [3:0]                      recon_word,
  output logic [USER_W-1:0]               recon_user,
  input  logic [3:0][63:0]                bank_data,

  // result
  output logic                            res_valid,
  output logic [2*ACC_W*SLICE_PORTS-1:0]  res_data,
  output logic [BP_W-1:0]                 res_mag
);

  localparam logic [PHASE_W-1:0] COMMAND_PHASE = 4'd14;
  localparam logic [PHASE_W-1:0] RESULT_PHASE  = 4'd3;

  if (NUM_MACS != 4) begin : g_num_macs_check
    $error("srs_mac_array supports NUM_MACS = 4 only");
  end

  // --------------------------------------------------------------------------
  // Subband command
  // --------------------------------------------------------------------------
  // Sample the command in phase 14, so that one register covers the reads of
  // words 0 to 15 (requested from phase 15 of period J-1 to phase 14 of J).
  logic command_valid_q;
  logic result_due_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid_q <= 1'b0;
      result_due_q    <= 1'b0;
    end else if (phase == COMMAND_PHASE) begin
      command_valid_q <= sb_valid;
      result_due_q    <= command_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == COMMAND_PHASE) begin
      recon_user <= sb_user;
    end
  end

  assign recon_read = command_valid_q;
  assign recon_word = phase + 1'b1;

  // --------------------------------------------------------------------------
  // Twiddles of the period
  // --------------------------------------------------------------------------
  logic [NUM_TAPS-1:0]      tw_valid_q;
  logic [TW_W*NUM_TAPS-1:0] tw_re_q;
  logic [TW_W*NUM_TAPS-1:0] tw_im_q;

  always_ff @(posedge clk) begin
    if (phase == '0) begin
      tw_valid_q <= tw_valid;
      tw_re_q    <= tw_re;
      tw_im_q    <= tw_im;
    end
  end

  // --------------------------------------------------------------------------
  // Gain capture (cycle T + w + 1)
  // --------------------------------------------------------------------------
  logic [3:0]          capture_word;
  logic [SLOT_W-1:0]   capture_tap;
  logic [63:0]         gain_q;
  logic [TW_W-1:0]     twiddle_re_q;
  logic [TW_W-1:0]     twiddle_im_q;

  assign capture_word = phase - 1'b1;
  assign capture_tap  = capture_word[3:1];

  always_ff @(posedge clk) begin
    if (tw_valid_q[capture_tap]) begin
      gain_q <= bank_data[capture_word[1:0]];
    end else begin
      gain_q <= '0;
    end
    twiddle_re_q <= tw_re_q[TW_W*capture_tap +: TW_W];
    twiddle_im_q <= tw_im_q[TW_W*capture_tap +: TW_W];
  end

  // --------------------------------------------------------------------------
  // Multiply-accumulate (cycles T + w + 2 and T + w + 3)
  // --------------------------------------------------------------------------
  logic [3:0]                            acc_word;
  logic [NUM_MACS-1:0][1:0][ACC_W-1:0]   acc_re;
  logic [NUM_MACS-1:0][1:0][ACC_W-1:0]   acc_im;

  assign acc_word = phase - 4'd3;

  for (genvar j = 0; j < NUM_MACS; j++) begin : g_mac
    srs_mac u_mac (
      .clk        (clk),
      .gain       (gain_q[2*SAMPLE_W*j +: 2*SAMPLE_W]),
      .twiddle_re (twiddle_re_q),
      .twiddle_im (twiddle_im_q),
      .half       (acc_word[0]),
      .first      (acc_word[3:1] == '0),
      .acc_re     (acc_re[j]),
      .acc_im     (acc_im[j])
    );
  end

  // --------------------------------------------------------------------------
  // Result (cycle T + 20)
  // --------------------------------------------------------------------------
  logic                                 result_load;
  logic [SLICE_PORTS-1:0][ACC_W-1:0]    port_re;
  logic [SLICE_PORTS-1:0][ACC_W-1:0]    port_im;
  logic [2*ACC_W*SLICE_PORTS-1:0]       result;
  logic [BP_W-1:0]                      magnitude;

  assign result_load = phase == RESULT_PHASE && result_due_q;

  always_comb begin
    magnitude = '0;
    for (int p = 0; p < SLICE_PORTS; p++) begin
      port_re[p] = acc_re[p % NUM_MACS][p / NUM_MACS];
      port_im[p] = acc_im[p % NUM_MACS][p / NUM_MACS];
      result[2*ACC_W*p +: 2*ACC_W] = {port_im[p], port_re[p]};
      magnitude = magnitude | (port_re[p][BP_W-1:0] ^ {BP_W{port_re[p][ACC_W-1]}});
      magnitude = magnitude | (port_im[p][BP_W-1:0] ^ {BP_W{port_im[p][ACC_W-1]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      res_data <= result;
      res_mag  <= magnitude;
    end
  end

endmodule
