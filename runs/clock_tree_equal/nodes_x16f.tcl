# Variant for runs/clock_tree_equal/probe.tcl: BUFx16f in place of BUFx24 at the root and the
# nodes, whose smaller input presents less load to the port's wire and to the repeaters.
dict set cts_htree node_buffer BUFx16f_ASAP7_75t_L
