# Variant for runs/clock_tree_equal/probe.tcl: the clk pin at the notch corner
# (pin_notch.tcl), the port driving the root directly up to 60 um, and two regroup passes.
source [file dirname [info script]]/pin_notch.tcl
dict set cts_htree regroup 2
dict set cts_htree port_reach 60
