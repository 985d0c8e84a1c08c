{
  "top": "zap_engine",
  "files": [
    "rtl/zap_sync.sv",
    "rtl/zap_reset_sync.sv",
    "rtl/zap_clock_gate.sv",
    "rtl/zap_sram_512x32.sv",
    "rtl/zap_sram_64x64.sv",
    "rtl/zap_sram_256x48.sv",
    "rtl/zap_sram_256x16.sv",
    "rtl/zap_twiddle.sv",
    "rtl/zap_lane.sv",
    "rtl/zap_banks.sv",
    "rtl/zap_seq_schedule.sv",
    "rtl/zap_seq_store.sv",
    "rtl/zap_sequencer.sv",
    "rtl/zap_wedge.sv",
    "rtl/zap_correction.sv",
    "rtl/zap_compress.sv",
    "rtl/zap_regs.sv",
    "rtl/zap_ahb.sv",
    "rtl/zap_bridge.sv",
    "rtl/zap_engine.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zap_tb",
    "files": [
      "tb/zap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_both",
      "+test=windows",
      "+test=saturate",
      "+test=frames",
      "+test=tables",
      "+test=nyquist",
      "+test=missing",
      "+test=collide"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zap_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zap_engine.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 8.7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
