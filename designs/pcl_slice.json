{
  "top": "pcl_slice",
  "files": ["rtl/pcl_pkg.sv", "rtl/pcl_[!p]*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.769, "target_ns": 0.769}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pcl_tb",
    "files": ["rtl/top/pcl_*.sv", "rtl/top/malinau_pcl.sv", "tb/pcl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/pcl_slice.tcl", "sdc": ["constraints/pcl_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
