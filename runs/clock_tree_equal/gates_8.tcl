# Variant for runs/clock_tree_equal/probe.tcl: gates cloned at 8 registers in place of 12.
set cts_gate_cluster 8
