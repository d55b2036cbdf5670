# Variant for runs/clock_tree_probe/probe.tcl: route_around.tcl and one setting.
source [file dirname [info script]]/route_around.tcl
set cts_segment 70
