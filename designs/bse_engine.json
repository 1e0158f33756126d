{
  "top": "bse_engine",
  "files": [
    "rtl/bse_pkg.sv",
    "rtl/lib/bse_sync.sv",
    "rtl/lib/bse_reset_sync.sv",
    "rtl/lib/bse_sram_2p.sv",
    "rtl/engine/bse_engine_input.sv",
    "rtl/engine/bse_line_buffer.sv",
    "rtl/engine/bse_row_align.sv",
    "rtl/engine/bse_column_tree.sv",
    "rtl/engine/bse_row_tree.sv",
    "rtl/engine/bse_suppress.sv",
    "rtl/engine/bse_peak_test.sv",
    "rtl/engine/bse_candidate_store.sv",
    "rtl/engine/bse_candidate_link.sv",
    "rtl/engine/bse_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bse_engine_tb",
    "files": [
      "model/bse_model_pkg.sv",
      "tb/bse_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=model",
      "+test=workload",
      "+test=burst",
      "+test=lowdose",
      "+test=backpressure +seed=2",
      "+test=framing",
      "+test=threshold",
      "+test=reset +seed=3",
      "+test=bands",
      "+test=bright",
      "+test=testmode",
      "+test=starts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/bse_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 34304
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Multiplier Generator for FPGAs with LUT based Partial Product Generation and Column/Row Compression"
    ]
  }
}