{
  "top": "axc",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "axc_tb",
    "files": [
      "tb/axc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=update +case=update_coupled +again",
      "+test=update +case=update_zero,update_constant,update_paced",
      "+test=update +case=update_fullscale,update_common,update_abort,update_abort_mirror",
      "+test=stream +case=stream_gaps",
      "+test=stream +case=stream_swap",
      "+test=registers",
      "+test=meeting",
      "+test=load",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=swap_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/axc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/axc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
