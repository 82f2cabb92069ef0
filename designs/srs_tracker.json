{
  "top": "srs_tracker",
  "files": [
    "rtl/srs_pkg.sv",
    "rtl/srs_clock_gate.sv",
    "rtl/srs_list_ram.sv",
    "rtl/srs_list_update.sv",
    "rtl/srs_merge_engine.sv",
    "rtl/srs_tracker.sv",
    "rtl/srs_tracker_regs.sv",
    "rtl/srs_twiddle_gen.sv",
    "rtl/srs_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "edinal_srs_tb",
    "files": [
      "rtl/srs_axil_slave.sv",
      "rtl/srs_cand_store.sv",
      "rtl/srs_gain_banks.sv",
      "rtl/srs_gain_merge.sv",
      "rtl/srs_gain_ram.sv",
      "rtl/srs_gather.sv",
      "rtl/srs_ingest.sv",
      "rtl/srs_mac.sv",
      "rtl/srs_mac_array.sv",
      "rtl/srs_out_buffer.sv",
      "rtl/srs_query.sv",
      "rtl/srs_reg_bank.sv",
      "rtl/srs_reset_sync.sv",
      "rtl/srs_slice.sv",
      "rtl/srs_slice_ingest.sv",
      "rtl/srs_top_reset.sv",
      "sim/srs_assertions.sv",
      "tb/srs_tracker_pins.sv",
      "tb/edinal_srs_shell.sv",
      "tb/srs_tb_pkg.sv",
      "tb/edinal_srs_tb.sv"
    ],
    "inc": [
      "."
    ],
    "defines": [
      "SRS_TRACKER_BENCH"
    ],
    "data": [
      "tests/cases/model_case_*.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=errors +seed=2",
      "+test=reset",
      "+test=same_user",
      "+test=back_to_back",
      "+test=back_to_back +seed=2",
      "+test=smooth",
      "+test=stall",
      "+test=regs",
      "+test=model",
      "+test=empty_user"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srs_tracker/config.mk",
    "sdc": [
      "constraints/srs_tracker.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
