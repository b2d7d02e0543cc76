{
  "top": "gre_top",
  "files": [
    "rtl/gre_lane_pkg.sv",
    "rtl/gre_top.sv",
    "rtl/top_*.sv",
    "rtl/gre_lane.sv",
    "rtl/lane_*.sv",
    "rtl/gre_clock_gate.sv",
    "rtl/gre_sync2.sv",
    "rtl/gre_reset_sync.sv",
    "rtl/gre_march_engine.sv",
    "rtl/gre_sram_256x16.sv",
    "rtl/gre_sram_256x32.sv",
    "rtl/gre_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gre_top_tb",
    "files": [
      "tb/gre_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/lane"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=idle",
      "+test=one_lane",
      "+test=shapes",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=registers",
      "+test=mbist",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep",
      "+test=order_change"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gre_model.py",
  "macros": [
    "gre_lane",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gre_top.mk",
    "sdc": [
      "constraints/gre_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
