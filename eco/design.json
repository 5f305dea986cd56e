{
  "top": "sealane_tmu",
  "files": [
    "build/eco/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "build/eco/tb/sealane_tmu_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +eco",
      "+test=misses +eco",
      "+test=modes +eco",
      "+test=backpressure +eco",
      "+test=stall +eco",
      "+test=config +eco",
      "+test=reset +eco",
      "+test=latency +eco",
      "+test=longlat +eco",
      "+test=random +seed=7 +eco",
      "+test=case +case=tests/cases/basic +eco",
      "+test=fill_burst +eco"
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
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
