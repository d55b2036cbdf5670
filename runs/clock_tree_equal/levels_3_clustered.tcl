# Variant for runs/clock_tree_equal/probe.tcl: three H-tree levels, and every tap drives its
# gates and leaf buffers through cluster buffers, so that every register sees the same depth.
dict set cts_htree levels 3
dict set cts_htree tap_direct 0
