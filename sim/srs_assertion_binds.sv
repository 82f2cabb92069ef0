// ============================================================================
// srs_assertion_binds.sv    the port assertions bound to the levels
// ============================================================================

bind edinal_srs srs_top_assertions u_top_assertions (
  .clk        (clk),
  .axil_clk   (axil_clk),
  .rst_n      (rst_n),
  .axil_rst_n (axil_rst_n),
  .bin_tready ({s_bin3_tready, s_bin2_tready, s_bin1_tready, s_bin0_tready}),
  .qry_tready (s_qry_tready),
  .chn_tvalid (m_chn_tvalid),
  .chn_tready (m_chn_tready),
  .awready    (s_axil_awready),
  .wready     (s_axil_wready),
  .arready    (s_axil_arready),
  .bvalid     (s_axil_bvalid),
  .rvalid     (s_axil_rvalid)
);

bind srs_tracker srs_tracker_assertions u_tracker_assertions (
  .clk         (clk),
  .rst_in      (rst_in),
  .pp_in0      (pp_in0),
  .pp_in1      (pp_in1),
  .pp_in2      (pp_in2),
  .pp_in3      (pp_in3),
  .tag_valid   (tag_valid),
  .tag_first   (tag_first),
  .tag_last    (tag_last),
  .dec0_insert (dec0_insert),
  .dec0_slot   (dec0_slot),
  .dec0_parity (dec0_parity),
  .dec1_insert (dec1_insert),
  .dec1_slot   (dec1_slot),
  .dec1_parity (dec1_parity),
  .dec2_insert (dec2_insert),
  .dec2_slot   (dec2_slot),
  .dec2_parity (dec2_parity),
  .dec3_insert (dec3_insert),
  .dec3_slot   (dec3_slot),
  .dec3_parity (dec3_parity),
  .mg_valid    (mg_valid),
  .mg_user     (mg_user),
  .mg_parity   (mg_parity),
  .mg_smooth   (mg_smooth),
  .mg_op       (mg_op),
  .mg_cand     (mg_cand),
  .tw_valid    (tw_valid),
  .tw_re       (tw_re),
  .tw_im       (tw_im),
  .rb_valid    (rb_valid),
  .rb_rvalid   (rb_rvalid)
);

bind fakeram7_64x256 srs_list_ram_assertions u_list_ram_assertions (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind srs_slice srs_slice_assertions u_slice_assertions (
  .clk        (clk),
  .rst_in     (rst_in),
  .dec_insert (dec_insert),
  .dec_parity (dec_parity),
  .mg_valid   (mg_valid),
  .mg_parity  (mg_parity),
  .sb_valid   (sb_valid),
  .sb_user    (sb_user),
  .res_valid  (res_valid)
);
