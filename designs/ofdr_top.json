{
  "top": "ofdr_top",
  "files": [
    "rtl/lib/*.v",
    "rtl/chan/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "ofdr_tb",
    "files": [
      "tb/ofdr_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=malformed",
      "+test=regs",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=reg_reset +seed=1",
      "+test=reg_reset +seed=2",
      "+test=both_resets +seed=3",
      "+test=both_resets +seed=4",
      "+test=aborts"
    ],
    "seconds": 8
  },
  "spec": "doc/plan.rst",
  "model": "model/ofdr/system.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ofdr_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ofdr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
