{
  "top": "gre_lane",
  "files": [
    "rtl/gre_lane_pkg.sv",
    "rtl/gre_lane.sv",
    "rtl/lane_*.sv",
    "rtl/gre_clock_gate.sv",
    "rtl/gre_march_engine.sv",
    "rtl/gre_sram_256x32.sv",
    "rtl/gre_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gre_lane_tb",
    "files": [
      "tb/gre_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane",
      "tests/cases/top"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=corners",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=idle",
      "+test=worst",
      "+test=load",
      "+test=reset +seed=3 +random_start +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_length +seed=4 +random_start +verilator+rand+reset+2 +verilator+seed+4",
      "+test=bist_reset",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gre_lane.mk",
    "sdc": [
      "constraints/gre_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_bin128_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
