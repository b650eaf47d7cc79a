# FUNCTIONAL ECO OF THE TOP
# Release 1.1's final database is the start, and only the patch's cells, the fill they displace and
# the nets whose pins change are edited.
set eco_start $::env(BUILD_ROOT)/malinau_pcl/final/malinau_pcl.odb
set eco_prefix eco1
# Fill is taken out beside each new cell, so that the placer finds room there.
set eco_fill_reach 1.0                ;# um each side of a new cell in its row
set eco_hold_margin 10                ;# ps at FF that an ECO endpoint keeps, or gets delay cells
set eco_hold_cell HB4xp67_ASAP7_75t_R
set eco_route_rounds 3
