{
  "top": "malinau_pcl_4k",
  "files": ["rtl/pcl_pkg.sv", "rtl/pcl_[!p]*.sv", "rtl/slice/*.sv", "rtl/top/pcl_*.sv", "rtl/top/malinau_pcl_4k.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pcl_4k_tb",
    "files": ["tb/pcl_4k_tb.sv"],
    "inc": [],
    "data": ["tests/cases_4k"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=conflict +seed=2",
      "+test=backpressure +seed=3",
      "+test=tables +seed=4",
      "+test=counters +seed=5",
      "+test=apb_errors",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=bist",
      "+test=bist_inject"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcl_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "pcl_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/malinau_pcl_4k.tcl", "sdc": ["constraints/malinau_pcl_4k_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_lookup", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
