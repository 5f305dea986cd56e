{
  "top": "sealane_tmu",
  "files": [
    "build/fast/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892,
      "target_ns": 0.892
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sealane_tmu_tb",
    "files": [
      "sim/fakeram7_128x64.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_64x256.sv",
      "tb/sealane_tmu_tb.sv"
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
      "+test=misses",
      "+test=modes",
      "+test=backpressure",
      "+test=stall",
      "+test=config",
      "+test=reset",
      "+test=latency",
      "+test=longlat",
      "+test=random +seed=7",
      "+test=case +case=tests/cases/basic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sealane_tmu.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fast/fast.mk",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
