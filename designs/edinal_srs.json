{
  "top": "edinal_srs",
  "files": [
    "rtl/srs_pkg.sv",
    "rtl/edinal_srs.sv",
    "rtl/srs_axil_slave.sv",
    "rtl/srs_cand_store.sv",
    "rtl/srs_clock_gate.sv",
    "rtl/srs_gain_banks.sv",
    "rtl/srs_gain_merge.sv",
    "rtl/srs_gain_ram.sv",
    "rtl/srs_gather.sv",
    "rtl/srs_ingest.sv",
    "rtl/srs_list_ram.sv",
    "rtl/srs_list_update.sv",
    "rtl/srs_mac.sv",
    "rtl/srs_mac_array.sv",
    "rtl/srs_merge_engine.sv",
    "rtl/srs_out_buffer.sv",
    "rtl/srs_query.sv",
    "rtl/srs_reg_bank.sv",
    "rtl/srs_reset_sync.sv",
    "rtl/srs_slice.sv",
    "rtl/srs_slice_ingest.sv",
    "rtl/srs_top_reset.sv",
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
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edinal_srs_tb",
    "files": [
      "tb/srs_tb_pkg.sv",
      "tb/edinal_srs_tb.sv"
    ],
    "inc": [],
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
    "fakeram_256x64",
    "fakeram7_64x256",
    "srs_slice",
    "srs_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/edinal_srs/config.mk",
    "sdc": [
      "constraints/edinal_srs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
