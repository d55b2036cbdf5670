# Variant for runs/clock_tree_equal/probe.tcl: levels_3_clustered.tcl with clusters of 12
# gates or leaf buffers in place of 16.
source [file dirname [info script]]/levels_3_clustered.tcl
dict set cts_htree cluster 12
