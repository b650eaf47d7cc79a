include = ["signoff/malinau_pcl.limits.toml", "signoff/malinau_pcl_sources.toml", "signoff/malinau_pcl_common.toml"]
design = "eco/design.json"

[files]
synth = "build/malinau_pcl_eco/synth/synth.v"
def = "build/malinau_pcl_eco/final/malinau_pcl.def"
gds = "build/malinau_pcl_eco/final/malinau_pcl.gds"

[frozen]
start = "build/malinau_pcl/final/malinau_pcl.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
