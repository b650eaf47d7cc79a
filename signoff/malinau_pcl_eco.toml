include = ["signoff/malinau_pcl.limits.toml", "signoff/malinau_pcl_sources.toml", "signoff/malinau_pcl_common.toml"]
design = "eco/design.json"

[files]
synth = "build/malinau_pcl_eco/synth/synth.v"
def = "build/malinau_pcl_eco/final/malinau_pcl.def"
gds = "build/malinau_pcl_eco/final/malinau_pcl.gds"

# The start is release 1.3.1's final top as make rebuilds it. The ECO reconnects spare cells in metal
# below M6, so every cell, place, size and flavour stays, and so does the wiring of M6 to M9 and of the
# vias from V5 up.
[frozen]
start = "build/malinau_pcl/final/malinau_pcl.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13
