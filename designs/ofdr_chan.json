{
  "top": "ofdr_chan",
  "files": [
    "rtl/lib/*.v",
    "rtl/chan/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ofdr_tb",
    "files": [
      "rtl/top/*.v",
      "tb/ofdr_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=malformed",
      "+test=core_reset +seed=1",
      "+test=both_resets +seed=3"
    ],
    "seconds": 8
  },
  "spec": "doc/plan.rst",
  "model": "model/ofdr/chan.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ofdr_chan_func.sdc"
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
