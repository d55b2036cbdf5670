# Variant for runs/clock_tree_probe/probe.tcl: route_around.tcl and one setting.
source [file dirname [info script]]/route_around.tcl
dict set cts_htree levels 2
