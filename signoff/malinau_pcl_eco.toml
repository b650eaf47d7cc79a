include = ["signoff/malinau_pcl.limits.toml", "signoff/malinau_pcl_sources.toml", "signoff/malinau_pcl_common.toml"]
design = "eco/design.json"

[files]
synth = "build/malinau_pcl_eco/synth/synth.v"
def = "build/malinau_pcl_eco/final/malinau_pcl.def"
gds = "build/malinau_pcl_eco/final/malinau_pcl.gds"

# The start is release 1.1's final database as make rebuilds it. The patch adds cells into runs of
# fill and changes no flop, port or clock cell, so nothing is excepted.
[frozen]
start = "build/malinau_pcl/final/malinau_pcl.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 10                        # three next-state functions, a gate or two each

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 326                       # 1% of the top's 32,620 nets: the patch's own and the neighbours the router moves
