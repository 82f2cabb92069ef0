// ============================================================================
// edinal_srs.sv    Edinal-SRS block top level
// ============================================================================

module edinal_srs
  import srs_pkg::*;
(
  input  logic                     clk,
  input  logic                     axil_clk,
  input  logic                     rst_n,
  input  logic                     axil_rst_n,

  // bin streams
  input  logic [127:0]             s_bin0_tdata,
  input  logic [7:0]               s_bin0_tuser,
  input  logic                     s_bin0_tlast,
  input  logic                     s_bin0_tvalid,
  output logic                     s_bin0_tready,
  input  logic [127:0]             s_bin1_tdata,
  input  logic [7:0]               s_bin1_tuser,
  input  logic                     s_bin1_tlast,
  input  logic                     s_bin1_tvalid,
  output logic                     s_bin1_tready,
  input  logic [127:0]             s_bin2_tdata,
  input  logic [7:0]               s_bin2_tuser,
  input  logic                     s_bin2_tlast,
  input  logic                     s_bin2_tvalid,
  output logic                     s_bin2_tready,
  input  logic [127:0]             s_bin3_tdata,
  input  logic [7:0]               s_bin3_tuser,
  input  logic                     s_bin3_tlast,
  input  logic                     s_bin3_tvalid,
  output logic                     s_bin3_tready,

  // queries
  input  logic [31:0]              s_qry_tdata,
  input  logic                     s_qry_tvalid,
  output logic                     s_qry_tready,

  // channel vectors
  output logic [191:0]             m_chn_tdata,
  output logic [16:0]              m_chn_tuser,
  output logic                     m_chn_tlast,
  output logic                     m_chn_tvalid,
  input  logic                     m_chn_tready,

  // registers
  input  logic [11:0]              s_axil_awaddr,
  input  logic [2:0]               s_axil_awprot,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  input  logic [11:0]              s_axil_araddr,
  input  logic [2:0]               s_axil_arprot,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,

  // scan
  input  logic                     scan_en,
  input  logic [TOP_CHAINS-1:0]    scan_in,
  output logic [TOP_CHAINS-1:0]    scan_out
);

  // ==========================================================================
  // Resets and port gates
  // ==========================================================================
  logic rst_a;
  logic rst_c;
  logic core_open;
  logic axil_rst_c;
  logic axil_open;

  srs_top_reset u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_a     (rst_a),
    .rst_c     (rst_c),
    .port_open (core_open)
  );

  srs_top_reset u_axil_reset (
    .clk       (axil_clk),
    .rst_n_pin (axil_rst_n),
    .rst_a     (),
    .rst_c     (axil_rst_c),
    .port_open (axil_open)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================
  logic                              tag_valid;
  logic                              tag_first;
  logic                              tag_last;
  logic [BIN_W-1:0]                  tag_index;
  logic [USER_W-1:0]                 tag_user;
  logic                              window_done;
  logic                              window_error;
  logic [NUM_SLICES-1:0]             bin_tready;

  srs_ingest u_ingest (
    .clk          (clk),
    .rst          (rst_c),
    .port_open    (core_open),
    .bin_tvalid   ({s_bin3_tvalid, s_bin2_tvalid, s_bin1_tvalid, s_bin0_tvalid}),
    .bin_tuser    ({s_bin3_tuser, s_bin2_tuser, s_bin1_tuser, s_bin0_tuser}),
    .bin_tlast    ({s_bin3_tlast, s_bin2_tlast, s_bin1_tlast, s_bin0_tlast}),
    .bin_tready   (bin_tready),
    .tag_valid    (tag_valid),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .tag_index    (tag_index),
    .tag_user     (tag_user),
    .window_done  (window_done),
    .window_error (window_error)
  );

  assign s_bin0_tready = bin_tready[0];
  assign s_bin1_tready = bin_tready[1];
  assign s_bin2_tready = bin_tready[2];
  assign s_bin3_tready = bin_tready[3];

  // ==========================================================================
  // Queries and subband dispatch
  // ==========================================================================
  logic              room;
  logic              reserve;
  logic              sb_valid;
  logic [USER_W-1:0] sb_user;
  logic [BIN_W-1:0]  sb_index;
  logic              gather_start;
  logic [USER_W-1:0] gather_user;
  logic [BIN_W-1:0]  gather_subband;
  logic              gather_last;

  srs_query u_query (
    .clk            (clk),
    .rst            (rst_c),
    .port_open      (core_open),
    .qry_tdata      (s_qry_tdata),
    .qry_tvalid     (s_qry_tvalid),
    .qry_tready     (s_qry_tready),
    .room           (room),
    .reserve        (reserve),
    .sb_valid       (sb_valid),
    .sb_user        (sb_user),
    .sb_index       (sb_index),
    .gather_start   (gather_start),
    .gather_user    (gather_user),
    .gather_subband (gather_subband),
    .gather_last    (gather_last)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  logic [NUM_SLICES-1:0][127:0]                   bin_tdata;
  logic [NUM_SLICES-1:0]                          bin_tvalid;
  logic [NUM_SLICES-1:0][PP_W-1:0]                pp;
  logic [NUM_SLICES-1:0]                          dec_insert;
  logic [NUM_SLICES-1:0][SLOT_W-1:0]              dec_slot;
  logic [NUM_SLICES-1:0]                          dec_parity;
  logic                                           mg_valid;
  logic [USER_W-1:0]                              mg_user;
  logic                                           mg_parity;
  logic [1:0]                                     mg_smooth;
  logic [2*NUM_TAPS-1:0]                          mg_op;
  logic [SLOT_W*NUM_TAPS-1:0]                     mg_cand;
  logic [NUM_TAPS-1:0]                            tw_valid;
  logic [TW_W*NUM_TAPS-1:0]                       tw_re;
  logic [TW_W*NUM_TAPS-1:0]                       tw_im;
  logic [NUM_SLICES-1:0]                          res_valid;
  logic [NUM_SLICES-1:0][2*ACC_W*SLICE_PORTS-1:0] res_data;
  logic [NUM_SLICES-1:0][BP_W-1:0]                res_mag;
  logic                                           rb_valid;
  logic                                           rb_write;
  logic [5:0]                                     rb_addr;
  logic [31:0]                                    rb_wdata;
  logic                                           rb_rvalid;
  logic [31:0]                                    rb_rdata;

  assign bin_tdata  = {s_bin3_tdata, s_bin2_tdata, s_bin1_tdata, s_bin0_tdata};
  assign bin_tvalid = {s_bin3_tvalid, s_bin2_tvalid, s_bin1_tvalid, s_bin0_tvalid};

  srs_slice u_slice0 (
    .clk        (clk),
    .rst_in     (rst_a),
    .bin_tdata  (bin_tdata[0]),
    .bin_tvalid (bin_tvalid[0]),
    .pp_out     (pp[0]),
    .dec_insert (dec_insert[0]),
    .dec_slot   (dec_slot[0]),
    .dec_parity (dec_parity[0]),
    .mg_valid   (mg_valid),
    .mg_user    (mg_user),
    .mg_parity  (mg_parity),
    .mg_smooth  (mg_smooth),
    .mg_op      (mg_op),
    .mg_cand    (mg_cand),
    .tw_valid   (tw_valid),
    .tw_re      (tw_re),
    .tw_im      (tw_im),
    .sb_valid   (sb_valid),
    .sb_user    (sb_user),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[0]),
    .res_mag    (res_mag[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  srs_slice u_slice1 (
    .clk        (clk),
    .rst_in     (rst_a),
    .bin_tdata  (bin_tdata[1]),
    .bin_tvalid (bin_tvalid[1]),
    .pp_out     (pp[1]),
    .dec_insert (dec_insert[1]),
    .dec_slot   (dec_slot[1]),
    .dec_parity (dec_parity[1]),
    .mg_valid   (mg_valid),
    .mg_user    (mg_user),
    .mg_parity  (mg_parity),
    .mg_smooth  (mg_smooth),
    .mg_op      (mg_op),
    .mg_cand    (mg_cand),
    .tw_valid   (tw_valid),
    .tw_re      (tw_re),
    .tw_im      (tw_im),
    .sb_valid   (sb_valid),
    .sb_user    (sb_user),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[1]),
    .res_mag    (res_mag[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  srs_slice u_slice2 (
    .clk        (clk),
    .rst_in     (rst_a),
    .bin_tdata  (bin_tdata[2]),
    .bin_tvalid (bin_tvalid[2]),
    .pp_out     (pp[2]),
    .dec_insert (dec_insert[2]),
    .dec_slot   (dec_slot[2]),
    .dec_parity (dec_parity[2]),
    .mg_valid   (mg_valid),
    .mg_user    (mg_user),
    .mg_parity  (mg_parity),
    .mg_smooth  (mg_smooth),
    .mg_op      (mg_op),
    .mg_cand    (mg_cand),
    .tw_valid   (tw_valid),
    .tw_re      (tw_re),
    .tw_im      (tw_im),
    .sb_valid   (sb_valid),
    .sb_user    (sb_user),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[2]),
    .res_mag    (res_mag[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  srs_slice u_slice3 (
    .clk        (clk),
    .rst_in     (rst_a),
    .bin_tdata  (bin_tdata[3]),
    .bin_tvalid (bin_tvalid[3]),
    .pp_out     (pp[3]),
    .dec_insert (dec_insert[3]),
    .dec_slot   (dec_slot[3]),
    .dec_parity (dec_parity[3]),
    .mg_valid   (mg_valid),
    .mg_user    (mg_user),
    .mg_parity  (mg_parity),
    .mg_smooth  (mg_smooth),
    .mg_op      (mg_op),
    .mg_cand    (mg_cand),
    .tw_valid   (tw_valid),
    .tw_re      (tw_re),
    .tw_im      (tw_im),
    .sb_valid   (sb_valid),
    .sb_user    (sb_user),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[3]),
    .res_mag    (res_mag[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  srs_tracker u_tracker (
    .clk         (clk),
    .rst_in      (rst_a),
    .pp_in0      (pp[0]),
    .pp_in1      (pp[1]),
    .pp_in2      (pp[2]),
    .pp_in3      (pp[3]),
    .tag_valid   (tag_valid),
    .tag_first   (tag_first),
    .tag_last    (tag_last),
    .tag_index   (tag_index),
    .tag_user    (tag_user),
    .dec0_insert (dec_insert[0]),
    .dec0_slot   (dec_slot[0]),
    .dec0_parity (dec_parity[0]),
    .dec1_insert (dec_insert[1]),
    .dec1_slot   (dec_slot[1]),
    .dec1_parity (dec_parity[1]),
    .dec2_insert (dec_insert[2]),
    .dec2_slot   (dec_slot[2]),
    .dec2_parity (dec_parity[2]),
    .dec3_insert (dec_insert[3]),
    .dec3_slot   (dec_slot[3]),
    .dec3_parity (dec_parity[3]),
    .mg_valid    (mg_valid),
    .mg_user     (mg_user),
    .mg_parity   (mg_parity),
    .mg_smooth   (mg_smooth),
    .mg_op       (mg_op),
    .mg_cand     (mg_cand),
    .sb_valid    (sb_valid),
    .sb_user     (sb_user),
    .sb_index    (sb_index),
    .tw_valid    (tw_valid),
    .tw_re       (tw_re),
    .tw_im       (tw_im),
    .rb_valid    (rb_valid),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_rvalid   (rb_rvalid),
    .rb_rdata    (rb_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  // top chains, until stitched
  assign scan_out[11:10] = '0;

  // ==========================================================================
  // Gather and output
  // ==========================================================================
  logic                              push;
  logic [2*OUT_W*SLICE_PORTS-1:0]    push_data;
  logic [EXP_W+USER_W+BIN_W-1:0]     push_user;
  logic                              push_last;

  srs_gather u_gather (
    .clk           (clk),
    .rst           (rst_c),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_mag       (res_mag),
    .start         (gather_start),
    .start_user    (gather_user),
    .start_subband (gather_subband),
    .start_last    (gather_last),
    .push          (push),
    .push_data     (push_data),
    .push_user     (push_user),
    .push_last     (push_last)
  );

  srs_out_buffer u_out_buffer (
    .clk       (clk),
    .rst       (rst_c),
    .port_open (core_open),
    .reserve   (reserve),
    .room      (room),
    .push      (push),
    .push_data (push_data),
    .push_user (push_user),
    .push_last (push_last),
    .m_tdata   (m_chn_tdata),
    .m_tuser   (m_chn_tuser),
    .m_tlast   (m_chn_tlast),
    .m_tvalid  (m_chn_tvalid),
    .m_tready  (m_chn_tready)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic        req_toggle;
  logic        req_write;
  logic [9:0]  req_address;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  srs_axil_slave u_axil_slave (
    .clk            (axil_clk),
    .rst            (axil_rst_c),
    .port_open      (axil_open),
    .core_open      (core_open),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata)
  );

  srs_reg_bank u_reg_bank (
    .clk          (clk),
    .rst          (rst_c),
    .port_open    (core_open),
    .axil_open    (axil_open),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_address  (req_address),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .window_done  (window_done),
    .window_error (window_error),
    .rb_valid     (rb_valid),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_rvalid    (rb_rvalid),
    .rb_rdata     (rb_rdata)
  );

endmodule
