{
  "top": "tse_top",
  "files": [
    "build/eco1/src/rtl/tse_pkg.sv",
    "build/eco1/src/rtl/tse_clkgate.sv",
    "build/eco1/src/rtl/tse_sram_256x64.sv",
    "build/eco1/src/rtl/tse_sram_256x32.sv",
    "build/eco1/src/rtl/tse_fifo.sv",
    "build/eco1/src/rtl/tse_survivor_fifo.sv",
    "build/eco1/src/rtl/tse_term_match.sv",
    "build/eco1/src/rtl/tse_walker.sv",
    "build/eco1/src/rtl/tse_slice.sv",
    "build/eco1/src/rtl/tse_sync.sv",
    "build/eco1/src/rtl/tse_reset_sync.sv",
    "build/eco1/src/rtl/tse_toggle_event.sv",
    "build/eco1/src/rtl/tse_gated_reg.sv",
    "build/eco1/src/rtl/tse_sram_64x64.sv",
    "build/eco1/src/rtl/tse_hash.sv",
    "build/eco1/src/rtl/tse_rec_hasher.sv",
    "build/eco1/src/rtl/tse_sum_builder.sv",
    "build/eco1/src/rtl/tse_apb_regs.sv",
    "build/eco1/src/rtl/tse_search_ctrl.sv",
    "build/eco1/src/rtl/tse_l1_scan.sv",
    "build/eco1/src/rtl/tse_merger.sv",
    "build/eco1/src/rtl/tse_cap_pipe.sv",
    "build/eco1/src/rtl/tse_top.sv"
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
      "build/eco1/src/tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 20,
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
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/tse_model.py",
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
