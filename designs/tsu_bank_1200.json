{
  "top": "tsu_bank",
  "files": [
    "rtl/tsu_bank.v",
    "rtl/tsu_bank_queue.v",
    "rtl/tsu_bank_arb.v",
    "rtl/tsu_lock_pipe.v",
    "rtl/tsu_grant_fifo.v",
    "rtl/tsu_regfile.v",
    "rtl/tsu_icg.v",
    "rtl/tsu_reset_pipe.v"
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
    "top": "tsu_bank_tb",
    "files": [
      "tb/tsu_fault_pkg.sv",
      "tb/tsu_ref_pkg.sv",
      "tb/tsu_bank_tb.sv"
    ],
    "inc": [],
    "defines": [
      "TSU_FAULT_INJECTION"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hot_lock",
      "+test=release_behind_release",
      "+test=word_pairs",
      "+test=nesting",
      "+test=errors",
      "+test=backpressure",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank.mk",
    "sdc": [
      "flow/sdc/tsu_bank_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hot_lock_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
