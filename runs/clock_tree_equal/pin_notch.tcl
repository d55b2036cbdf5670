# Variant for runs/clock_tree_equal/probe.tcl: on a database placed with clk on the south
# edge, moves the clk pin to the notch corner as flow/ldpc_dec/pins.tcl now places it.
proc probe_after_read {} {
    lassign [block_property outline] die_x1 die_y1 die_notch_x die_notch_y
    set along [expr {$die_notch_y + 1.0}]
    set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name clk -layer M4 -location [list [expr {$die_notch_x - 0.15}] $track] -pin_size {0.3 0.024}
}
