# Variant for runs/clock_tree_equal/probe.tcl: three H-tree levels in place of four.
dict set cts_htree levels 3
