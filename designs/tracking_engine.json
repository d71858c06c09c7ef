{
  "top": "tracking_engine",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_axi",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tracking_engine_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=code_periods",
      "+test=corrections",
      "+test=gaps",
      "+test=limits",
      "+test=bank_swap",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min +seed=3",
      "+test=first_access",
      "+test=holding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tracking_model.py",
  "macros": [
    "tracking_partition",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/top.tcl",
    "sdc": [
      "constraints/tracking_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ms_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kompaktkurs VHDL (Molitor, Ritter), chapter 6, section 6.5"
    ]
  }
}
