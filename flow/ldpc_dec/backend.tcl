# CLOCK TREE
# Clock wires are estimated with the clock RC fitted to an extraction (flow/ldpc_dec/rc.tcl).
# SRAM clock pins are tapped from the tree 50 ps ahead of the registers' mean arrival,
# to give the read paths that time.
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 50
# Leaves drive their 20 sinks with BUFx12f: with the builder's BUFx8, two clk_reg flops
# saw 63.5 ps of clock-pin slew at TT (signoff-5), over the 60 ps limit.
set cts_sink_buffer BUFx12f_ASAP7_75t_L
set cts_macro_lead 50
set cts_macro_buffer BUFx6f_ASAP7_75t_L
set cts_tap_repeater BUFx12f_ASAP7_75t_L
set cts_tap_repeaters 3
set cts_tap_passes 2
set cts_buffer_move_min 20
set cts_port_wire_max 60
# Hold is repaired 10 ps past zero before routing. The estimates read internal hold paths
# up to 9 ps optimistic against the extraction (runs/correlation.rst), but 15 ps left 3,046
# endpoints to repair on global routes, over 40 minutes; the eco stage repairs the rest on
# the extraction.
set hold_margin 10

# SCAN ORDER
# Chains are reordered by clock arrival in buckets narrower than a flop's fast-corner
# clock-to-output, so shifting needs no hold buffers for the tree's skew.
set scan_order_bucket 20

# CLOCK TREE LIMITS
# From the clock-tree budget of the plan (doc/plan.rst). Slew is held at the typical
# corner only, as sign-off holds clock pins; skew, insertion and the SRAM lead hold at
# every corner.
set clock_slew_max_ns 0.060
set clock_skew_max_ns 0.060
set clock_insertion_max_ns 0.350
set clock_macro_lead_tolerance_ns 0.030

# ROUTING
set route_bottom_layer M2
set route_clock_bottom_layer M4
set route_adjustment 0.25
set slew_margin 20
