{
  "top": "cpe_top",
  "files": [
    "rtl/cpe_*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpe_tb",
    "files": [
      "tb/cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=overlap",
      "+test=far_interval +then=last_knot",
      "+test=jitter",
      "+test=reload",
      "+test=reset_clock",
      "+test=emission",
      "+test=edges",
      "+test=reset_apb",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=merge_share"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "cpe_slice",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
