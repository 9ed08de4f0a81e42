{
  "top": "kolda_lsu",
  "files": [
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/spine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kolda_tb",
    "files": [
      "tb/kolda_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=set_full",
      "+test=outstanding",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=invalidate",
      "+test=reset_phases",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kolda_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "kolda_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kolda_lsu/config.mk",
    "sdc": [
      "constraints/kolda_lsu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "UltraSPARC processor overview, load path (tag store with a read port beside its write port; merged misses)"
    ]
  }
}
