rtl/srs_pkg.sv
rtl/edinal_srs.sv
rtl/srs_axil_slave.sv
rtl/srs_cand_store.sv
rtl/srs_clock_gate.sv
rtl/srs_gain_banks.sv
rtl/srs_gain_merge.sv
rtl/srs_gain_ram.sv
rtl/srs_gather.sv
rtl/srs_ingest.sv
rtl/srs_list_ram.sv
rtl/srs_list_update.sv
rtl/srs_mac.sv
rtl/srs_mac_array.sv
rtl/srs_merge_engine.sv
rtl/srs_out_buffer.sv
rtl/srs_query.sv
rtl/srs_reg_bank.sv
rtl/srs_reset_sync.sv
rtl/srs_slice.sv
rtl/srs_slice_ingest.sv
rtl/srs_top_reset.sv
rtl/srs_tracker.sv
rtl/srs_tracker_regs.sv
rtl/srs_twiddle_gen.sv
rtl/srs_twiddle_rom.sv
sim/fakeram7_64x256.sv
sim/fakeram_256x64.sv
sim/srs_assertions.sv
sim/srs_assertion_binds.sv
tb/srs_tb_pkg.sv
tb/edinal_srs_tb.sv
