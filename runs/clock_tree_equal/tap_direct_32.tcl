# Variant for runs/clock_tree_equal/probe.tcl: a tap drives up to 32 gates and leaf buffers
# directly before it gathers them in clusters.
dict set cts_htree tap_direct 32
