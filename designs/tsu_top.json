{
  "top": "tsu_top",
  "files": ["rtl/tsu_*.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tsu_tb",
    "files": ["tb/tsu_ref_pkg.sv", "tb/tsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=hot_lock", "+test=latency", "+test=reset", "+test=errors",
                 "+test=config", "+test=rob", "+test=backpressure", "+test=nested"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tsu_ref_pkg.sv",
  "macros": ["fakeregfile_128x64", "tsu_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["flow/sdc/tsu_top_func.sdc"]},
  "goal": {"figure": "bench_lock_ops_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
