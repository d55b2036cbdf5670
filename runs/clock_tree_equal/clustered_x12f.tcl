# Variant for runs/clock_tree_equal/probe.tcl: levels_3_clustered.tcl with BUFx12f repeaters,
# the stage table's cheapest per um.
source [file dirname [info script]]/levels_3_clustered.tcl
dict set cts_htree repeater BUFx12f_ASAP7_75t_L
