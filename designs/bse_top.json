{
  "top": "bse_top",
  "files": [
    "rtl/bse_pkg.sv",
    "rtl/lib/bse_sync.sv",
    "rtl/lib/bse_reset_sync.sv",
    "rtl/lib/bse_reset_stage.sv",
    "rtl/lib/bse_clock_gate.sv",
    "rtl/lib/bse_sram_1p.sv",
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
    "rtl/engine/bse_engine.sv",
    "rtl/top/bse_cand_sink.sv",
    "rtl/top/bse_cfg_ring.sv",
    "rtl/top/bse_clk_rst.sv",
    "rtl/top/bse_div.sv",
    "rtl/top/bse_fit.sv",
    "rtl/top/bse_frame_ctx.sv",
    "rtl/top/bse_mac.sv",
    "rtl/top/bse_peak_list.sv",
    "rtl/top/bse_pix_dist.sv",
    "rtl/top/bse_refine.sv",
    "rtl/top/bse_result_out.sv",
    "rtl/top/bse_sorter.sv",
    "rtl/top/bse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bse_top_tb",
    "files": [
      "model/bse_model_pkg.sv",
      "tb/bse_top_tb_pkg.sv",
      "tb/bse_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dr1_burst +seed=2",
      "+test=dr2_idle +seed=3",
      "+test=dr3_resets +seed=4",
      "+test=dr4_handover +seed=5",
      "+test=dr5_fit +seed=6",
      "+test=dr6_low_dose +seed=7",
      "+test=dr7_seams +seed=8",
      "+test=sorter_ties +seed=9",
      "+test=ring_update +seed=10",
      "+test=framing +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bse_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/bse_top.sdc"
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