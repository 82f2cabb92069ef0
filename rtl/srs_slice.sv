// ============================================================================
// srs_slice.sv    antenna slice partition
// ============================================================================

module srs_slice
  import srs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_in,

  // bin stream data, straight from the top's port
  input  logic [127:0]                  bin_tdata,
  input  logic                          bin_tvalid,

  // partial power to the tracker
  output logic [PP_W-1:0]               pp_out,

  // decision from the tracker
  input  logic                          dec_insert,
  input  logic [SLOT_W-1:0]             dec_slot,
  input  logic                          dec_parity,

  // merge command from the tracker
  input  logic                          mg_valid,
  input  logic [USER_W-1:0]             mg_user,
  input  logic                          mg_parity,
  input  logic [1:0]                    mg_smooth,
  input  logic [2*NUM_TAPS-1:0]         mg_op,
  input  logic [SLOT_W*NUM_TAPS-1:0]    mg_cand,

  // twiddles of the current period
  input  logic [NUM_TAPS-1:0]           tw_valid,
  input  logic [TW_W*NUM_TAPS-1:0]      tw_re,
  input  logic [TW_W*NUM_TAPS-1:0]      tw_im,

  // subband command from the top
  input  logic                          sb_valid,
  input  logic [USER_W-1:0]             sb_user,

  // result to the gather
  output logic                          res_valid,
  output logic [2*ACC_W*SLICE_PORTS-1:0] res_data,
  output logic [BP_W-1:0]               res_mag,

  // scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // --------------------------------------------------------------------------
  // Reset and phase
  // --------------------------------------------------------------------------
  logic               rst_in_q;
  logic               rst;
  logic [PHASE_W-1:0] phase;

  always_ff @(posedge clk) begin
    rst_in_q <= rst_in;
    rst      <= rst_in_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Ingest and candidates
  // --------------------------------------------------------------------------
  logic [127:0]      bin_late;
  logic              merge_busy;
  logic              cand_parity;
  logic [SLOT_W-1:0] cand_entry;
  logic              cand_half;
  logic [63:0]       cand_word;

  srs_slice_ingest u_ingest (
    .clk        (clk),
    .bin_tdata  (bin_tdata),
    .bin_tvalid (bin_tvalid),
    .pp_out     (pp_out),
    .bin_late   (bin_late)
  );

  srs_cand_store u_cand (
    .clk         (clk),
    .rst         (rst),
    .bin_late    (bin_late),
    .dec_insert  (dec_insert),
    .dec_slot    (dec_slot),
    .dec_parity  (dec_parity),
    .read_lock   (merge_busy),
    .read_parity (cand_parity),
    .read_entry  (cand_entry),
    .read_half   (cand_half),
    .read_word   (cand_word)
  );

  // --------------------------------------------------------------------------
  // Merge and gain banks
  // --------------------------------------------------------------------------
  logic [USER_W-1:0] merge_user;
  logic              merge_read;
  logic [3:0]        merge_read_word;
  logic              merge_write;
  logic [3:0]        merge_write_word;
  logic [63:0]       merge_write_data;
  logic              recon_read;
  logic [3:0]        recon_word;
  logic [USER_W-1:0] recon_user;
  logic [3:0][63:0]  bank_data;

  srs_gain_merge u_merge (
    .clk         (clk),
    .rst         (rst),
    .mg_valid    (mg_valid),
    .mg_user     (mg_user),
    .mg_parity   (mg_parity),
    .mg_smooth   (mg_smooth),
    .mg_op       (mg_op),
    .mg_cand     (mg_cand),
    .busy        (merge_busy),
    .cand_parity (cand_parity),
    .cand_entry  (cand_entry),
    .cand_half   (cand_half),
    .cand_word   (cand_word),
    .user        (merge_user),
    .read        (merge_read),
    .read_word   (merge_read_word),
    .write       (merge_write),
    .write_word  (merge_write_word),
    .write_data  (merge_write_data),
    .bank_data   (bank_data)
  );

  srs_gain_banks u_banks (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .recon_read       (recon_read),
    .recon_word       (recon_word),
    .recon_user       (recon_user),
    .merge_user       (merge_user),
    .merge_read       (merge_read),
    .merge_read_word  (merge_read_word),
    .merge_write      (merge_write),
    .merge_write_word (merge_write_word),
    .merge_write_data (merge_write_data),
    .bank_data        (bank_data)
  );

  // --------------------------------------------------------------------------
  // Reconstruction
  // --------------------------------------------------------------------------
  srs_mac_array u_macs (
    .clk        (clk),
    .rst        (rst),
    .phase      (phase),
    .sb_valid   (sb_valid),
    .sb_user    (sb_user),
    .tw_valid   (tw_valid),
    .tw_re      (tw_re),
    .tw_im      (tw_im),
    .recon_read (recon_read),
    .recon_word (recon_word),
    .recon_user (recon_user),
    .bank_data  (bank_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_mag    (res_mag)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
