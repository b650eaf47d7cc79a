include = ["signoff/malinau_pcl.limits.toml", "signoff/malinau_pcl_sources.toml", "signoff/malinau_pcl_common.toml"]
design = "design.json"

[files]
synth = "build/malinau_pcl/synth/synth.v"
def = "build/malinau_pcl/final/malinau_pcl.def"
gds = "build/malinau_pcl/final/malinau_pcl.gds"

# Power of the workload at 1.3 GHz: release 1.4's switching power scaled to the clock, the macro
# figures above the clock ratio, and three times its leakage for the faster cells.
[[goal]]
figure = "power_mw"
max = 366

[[goal]]
figure = "leakage_power_mw"
max = 16.2
