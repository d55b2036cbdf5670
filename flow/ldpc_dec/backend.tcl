# CLOCK TREE
# Clock wires are estimated with the clock RC fitted to an extraction (flow/ldpc_dec/rc.tcl).
# A gate drives at most 24 registers within 30 um, and is cloned where it has more. The
# clk H-tree has three levels above clusters of 20 gates or leaf buffers, the clk_reg
# H-tree two levels above its leaf buffers, and both have repeaters every 50 um at most. SRAM clock pins are tapped from the tree 50 ps ahead of the registers'
# mean arrival, to give the read paths that time.
set cts_gate_cluster 24
set cts_cluster_size 20
set cts_cluster_diameter 30
set cts_gate_sizes {{5 ICGx1_ASAP7_75t_R} {10 ICGx2_ASAP7_75t_R} {16 ICGx3_ASAP7_75t_R} {20 ICGx4_ASAP7_75t_R}
    {24 ICGx5_ASAP7_75t_R}}
set cts_gate_wire_per_load 8.0     ;# um of spread counted as one more register
# The taps and cluster buffers of clk are one size above what their count of loads asks
# for, as their wires to the clusters run up to 85 um in the sparse arms of the L.
set cts_htree {levels 3 node_buffer BUFx16f_ASAP7_75t_L
    tap_buffers {{4 BUFx12f_ASAP7_75t_L} {10 BUFx16f_ASAP7_75t_L} {999 BUFx24_ASAP7_75t_L}}
    cluster 20 cluster_diameter 30 cluster_buffer BUFx16f_ASAP7_75t_L}
set cts_reg_htree {levels 2 node_buffer BUFx16f_ASAP7_75t_L
    tap_buffers {{4 BUFx6f_ASAP7_75t_L} {10 BUFx12f_ASAP7_75t_L} {999 BUFx16f_ASAP7_75t_L}}
    cluster 0 cluster_diameter 30 cluster_buffer BUFx12f_ASAP7_75t_L}
set cts_segment 50
# Leaves drive their 20 sinks with BUFx12f: with the builder's BUFx8, two clk_reg flops
# saw 63.5 ps of clock-pin slew at TT (signoff-5), over the 60 ps limit.
set cts_sink_buffer BUFx12f_ASAP7_75t_L
set cts_macro_lead 50
set cts_macro_buffer BUFx6f_ASAP7_75t_L
set cts_tap_repeater BUFx12f_ASAP7_75t_L
set cts_tap_repeaters 3
set cts_tap_passes 2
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
