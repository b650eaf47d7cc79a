# The tree builder of laypnr spends skew on timing unless it is bounded, and takes a slew bound too.
lappend clock_tree_options -max_skew $clock_tree_skew -max_slew $clock_max_slew
