{
  "top": "kolda_slice",
  "files": [
    "rtl/lib/kolda_clock_gate.sv",
    "rtl/lib/kolda_data_ram.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kolda_tb",
    "files": [
      "rtl/lib/kolda_sync.sv",
      "rtl/lib/kolda_reset_sync.sv",
      "rtl/lib/kolda_tag_ram.sv",
      "rtl/lib/kolda_group_ram.sv",
      "rtl/spine/*.sv",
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
    "instance": "dut.u_slice0",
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
  "spec": "doc/slice.rst",
  "model": "model/kolda_ref.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kolda_slice/config.mk",
    "sdc": [
      "constraints/kolda_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_slice0",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "UltraSPARC processor overview, load path (tag store with a read port beside its write port; merged misses)"
    ]
  }
}
