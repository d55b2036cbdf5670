# Probe variant on 62a78c1's flow (runs/clock_tree_equal.rst, probe p3): the SRAM taps aim at a
# lead of 80 ps at SS instead of 70.
set ::cts_macro_aim 80
