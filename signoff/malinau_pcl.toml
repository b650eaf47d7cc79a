include = ["signoff/malinau_pcl.limits.toml", "signoff/malinau_pcl_sources.toml", "signoff/malinau_pcl_common.toml"]
design = "design.json"

[files]
synth = "build/malinau_pcl/synth/synth.v"
def = "build/malinau_pcl/final/malinau_pcl.def"
gds = "build/malinau_pcl/final/malinau_pcl.gds"
