{
  "top": "tse_slice",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_clkgate.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_sram_256x32.sv",
    "rtl/tse_fifo.sv",
    "rtl/tse_survivor_fifo.sv",
    "rtl/tse_term_match.sv",
    "rtl/tse_walker.sv",
    "rtl/tse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "rtl/tse_sync.sv",
      "rtl/tse_reset_sync.sv",
      "rtl/tse_toggle_event.sv",
      "rtl/tse_gated_reg.sv",
      "rtl/tse_sram_64x64.sv",
      "rtl/tse_hash.sv",
      "rtl/tse_rec_hasher.sv",
      "rtl/tse_sum_builder.sv",
      "rtl/tse_apb_regs.sv",
      "rtl/tse_search_ctrl.sv",
      "rtl/tse_l1_scan.sv",
      "rtl/tse_merger.sv",
      "rtl/tse_cap_pipe.sv",
      "rtl/tse_top.sv",
      "tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=wrap",
      "+test=links",
      "+test=closes",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=test_mode",
      "+test=mixed1",
      "+test=mixed2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/tse_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
