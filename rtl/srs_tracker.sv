// ============================================================================
// srs_tracker.sv    strongest-bin list and tap tracker partition
// ============================================================================

module srs_tracker
  import srs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_in,

  // partial powers from the slices
  input  logic [PP_W-1:0]               pp_in0,
  input  logic [PP_W-1:0]               pp_in1,
  input  logic [PP_W-1:0]               pp_in2,
  input  logic [PP_W-1:0]               pp_in3,

  // bin tag from the top's ingest
  input  logic                          tag_valid,
  input  logic                          tag_first,
  input  logic                          tag_last,
  input  logic [BIN_W-1:0]              tag_index,
  input  logic [USER_W-1:0]             tag_user,

  // decisions, one set per slice
  output logic                          dec0_insert,
  output logic [SLOT_W-1:0]             dec0_slot,
  output logic                          dec0_parity,
  output logic                          dec1_insert,
  output logic [SLOT_W-1:0]             dec1_slot,
  output logic                          dec1_parity,
  output logic                          dec2_insert,
  output logic [SLOT_W-1:0]             dec2_slot,
  output logic                          dec2_parity,
  output logic                          dec3_insert,
  output logic [SLOT_W-1:0]             dec3_slot,
  output logic                          dec3_parity,

  // merge command to the slices
  output logic                          mg_valid,
  output logic [USER_W-1:0]             mg_user,
  output logic                          mg_parity,
  output logic [1:0]                    mg_smooth,
  output logic [2*NUM_TAPS-1:0]         mg_op,
  output logic [SLOT_W*NUM_TAPS-1:0]    mg_cand,

  // subband command from the top
  input  logic                          sb_valid,
  input  logic [USER_W-1:0]             sb_user,
  input  logic [BIN_W-1:0]              sb_index,

  // twiddles of the current period
  output logic [NUM_TAPS-1:0]           tw_valid,
  output logic [TW_W*NUM_TAPS-1:0]      tw_re,
  output logic [TW_W*NUM_TAPS-1:0]      tw_im,

  // register bus from the top
  input  logic                          rb_valid,
  input  logic                          rb_write,
  input  logic [5:0]                    rb_addr,
  input  logic [31:0]                   rb_wdata,
  output logic                          rb_rvalid,
  output logic [31:0]                   rb_rdata,

  // scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // ==========================================================================
  // Reset and phase
  // ==========================================================================

  logic               rst_input;
  logic               rst;
  logic [PHASE_W-1:0] phase;

  always_ff @(posedge clk) begin
    rst_input <= rst_in;
    rst       <= rst_input;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // ==========================================================================
  // Partial power and bin tag input registers
  // ==========================================================================

  logic [PP_W-1:0]   pp0;
  logic [PP_W-1:0]   pp1;
  logic [PP_W-1:0]   pp2;
  logic [PP_W-1:0]   pp3;
  logic              bin_valid;
  logic              bin_first;
  logic              bin_last;
  logic [BIN_W-1:0]  bin_index;
  logic [USER_W-1:0] bin_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    pp0       <= pp_in0;
    pp1       <= pp_in1;
    pp2       <= pp_in2;
    pp3       <= pp_in3;
    bin_first <= tag_first;
    bin_last  <= tag_last;
    bin_index <= tag_index;
    bin_user  <= tag_user;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [BP_W-1:0]      noise_floor;
  logic [1:0]           smooth;
  logic [AGE_W-1:0]     max_age;
  logic                 merge_enable;
  logic [NUM_USERS-1:0] user_valid;
  logic                 merge_write;
  logic [USER_W-1:0]    merge_user;

  srs_tracker_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .rb_valid       (rb_valid),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_rvalid      (rb_rvalid),
    .rb_rdata       (rb_rdata),
    .user_set       (merge_write),
    .user_set_index (merge_user),
    .noise_floor    (noise_floor),
    .smooth         (smooth),
    .max_age        (max_age),
    .merge_enable   (merge_enable),
    .user_valid     (user_valid)
  );

  // ==========================================================================
  // Strongest-bin list
  // ==========================================================================

  logic                           dec_insert;
  logic [SLOT_W-1:0]              dec_slot;
  logic                           dec_parity;
  logic                           window_end;
  logic [USER_W-1:0]              window_user;
  logic                           window_parity;
  logic [NUM_TAPS-1:0]            final_valid;
  logic [NUM_TAPS-1:0][BIN_W-1:0] final_index;
  logic [NUM_TAPS-1:0][BP_W-1:0]  final_power;

  srs_list_update u_list (
    .clk           (clk),
    .rst           (rst),
    .pp0           (pp0),
    .pp1           (pp1),
    .pp2           (pp2),
    .pp3           (pp3),
    .bin_valid     (bin_valid),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .bin_index     (bin_index),
    .bin_user      (bin_user),
    .noise_floor   (noise_floor),
    .dec_insert    (dec_insert),
    .dec_slot      (dec_slot),
    .dec_parity    (dec_parity),
    .window_end    (window_end),
    .window_user   (window_user),
    .window_parity (window_parity),
    .final_valid   (final_valid),
    .final_index   (final_index),
    .final_power   (final_power)
  );

  // ==========================================================================
  // Decision output registers
  // ==========================================================================

  logic [NUM_SLICES-1:0]             slice_insert;
  logic [NUM_SLICES-1:0][SLOT_W-1:0] slice_slot;
  logic [NUM_SLICES-1:0]             slice_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_insert <= '0;
      slice_slot   <= '0;
      slice_parity <= '0;
    end else begin
      slice_insert <= {NUM_SLICES{dec_insert}};
      slice_slot   <= {NUM_SLICES{dec_slot}};
      slice_parity <= {NUM_SLICES{dec_parity}};
    end
  end

  assign dec0_insert = slice_insert[0];
  assign dec0_slot   = slice_slot[0];
  assign dec0_parity = slice_parity[0];
  assign dec1_insert = slice_insert[1];
  assign dec1_slot   = slice_slot[1];
  assign dec1_parity = slice_parity[1];
  assign dec2_insert = slice_insert[2];
  assign dec2_slot   = slice_slot[2];
  assign dec2_parity = slice_parity[2];
  assign dec3_insert = slice_insert[3];
  assign dec3_slot   = slice_slot[3];
  assign dec3_parity = slice_parity[3];

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic                         merge_read;
  logic [NUM_TAPS*TAP_BITS-1:0] merge_word;
  logic [NUM_TAPS*TAP_BITS-1:0] list_data;

  srs_merge_engine u_merge (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .window_end    (window_end),
    .window_user   (window_user),
    .window_parity (window_parity),
    .final_valid   (final_valid),
    .final_index   (final_index),
    .final_power   (final_power),
    .merge_enable  (merge_enable),
    .smooth        (smooth),
    .max_age       (max_age),
    .user_valid    (user_valid),
    .list_read     (merge_read),
    .list_write    (merge_write),
    .list_user     (merge_user),
    .list_word     (merge_word),
    .list_data     (list_data),
    .mg_valid      (mg_valid),
    .mg_user       (mg_user),
    .mg_parity     (mg_parity),
    .mg_smooth     (mg_smooth),
    .mg_op         (mg_op),
    .mg_cand       (mg_cand)
  );

  // ==========================================================================
  // Reconstruction twiddles
  // ==========================================================================

  logic              twiddle_read;
  logic [USER_W-1:0] twiddle_user;

  srs_twiddle_gen u_twiddle (
    .clk        (clk),
    .rst        (rst),
    .phase      (phase),
    .sb_valid   (sb_valid),
    .sb_user    (sb_user),
    .sb_index   (sb_index),
    .user_valid (user_valid),
    .list_read  (twiddle_read),
    .list_user  (twiddle_user),
    .list_data  (list_data),
    .tw_valid   (tw_valid),
    .tw_re      (tw_re),
    .tw_im      (tw_im)
  );

  // ==========================================================================
  // List memory
  // ==========================================================================

  // The three accesses fall in phases 9, 10 and 8, so they never meet.
  logic              list_enable;
  logic [USER_W-1:0] list_address;

  assign list_enable  = merge_read | merge_write | twiddle_read;
  assign list_address = twiddle_read ? twiddle_user : merge_user;

  srs_list_ram u_list_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (list_enable),
    .write       (merge_write),
    .address     (list_address),
    .write_data  (merge_word),
    .read_data   (list_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
