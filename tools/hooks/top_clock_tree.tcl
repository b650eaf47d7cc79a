# The top's tree aims below the flow's skew bound, because the tree builder keeps back only what it
# expects routing to add, and the routed top then spread over the whole bound.
lappend clock_tree_options -max_skew $clock_tree_skew -max_slew $clock_max_slew
