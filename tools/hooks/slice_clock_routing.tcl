# The router keeps the trunk and pair nets of the slices' mirror tree on M6 and M7, so that every
# branch has the same wire per micron. Left to itself, it took the branches through the spine onto
# M4 and M5 and the branch to the outer north pair onto M7, 16 ps apart at SS.
set_net_routing -layers M6-M7 [get_nets {slice_trunk_*_clock slice_pair_*_clock}]
