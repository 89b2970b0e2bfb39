{
  "top": "tse_top",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_clkgate.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_sram_256x32.sv",
    "rtl/tse_fifo.sv",
    "rtl/tse_survivor_fifo.sv",
    "rtl/tse_term_match.sv",
    "rtl/tse_walker.sv",
    "rtl/tse_slice.sv",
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
    "rtl/tse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=basic,end_report",
      "+test=wrap",
      "+test=links",
      "+test=closes,capture_order",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=test_mode",
      "+test=mixed1",
      "+test=mixed2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "tse_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
