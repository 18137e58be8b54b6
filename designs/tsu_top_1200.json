{
  "top": "tsu_top",
  "files": [
    "rtl/tsu_*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_fault_pkg.sv",
      "tb/tsu_ref_pkg.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "defines": [
      "TSU_FAULT_INJECTION"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hot_lock +seed=1",
      "+test=latency +seed=1",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=errors +seed=1",
      "+test=config +seed=1",
      "+test=rob +seed=1",
      "+test=backpressure +seed=1",
      "+test=nested +seed=1",
      "+test=answers +seed=1",
      "+test=error_capture +seed=1",
      "+test=base_race +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "tsu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "flow/sdc/tsu_top_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lock_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
