# CLOCK TREE
# Clock wires are estimated with the clock RC fitted to an extraction (flow/ldpc_dec/rc.tcl).
# Figures from the stage table at SS (scripts/clock_stage_table.tcl, runs/clock_stage_table.txt).
# - Last stage: a gate drives at most 12 registers within 20 um (ICGx5: 44 ps, slew 41 ps at
#   12 registers, against 56 ps and 66 ps at 24), and is cloned where it has more. Free
#   registers get a leaf buffer for each cluster of 20 within 20 um (BUFx6f: 31 ps, slew
#   37 ps), which the balance below then slows to the gates' delay.
# - The clk H-tree has three levels, and every tap gathers its gates and leaf buffers in
#   clusters of 16 within 30 um, each with a buffer, so that every register of clk sees the
#   same depth: with four levels and taps that drove up to 24 sinks directly, the balance
#   ended at 63 ps of skew on estimates, and at 41 ps like this (runs/clock_tree_equal.rst).
#   clk_reg has two levels.
# - Repeaters every 60 um at most: a BUFx12f stage costs 0.66 ps/um at 70 um, the cheapest
#   in the table, but its slew passes 50 ps beyond 60 um. BUFx12f in place of BUFx16f
#   brought the latest register 12 ps earlier on the probe, and BUFx16f in place of BUFx24 at
#   the root and the nodes another 10 ps: their smaller inputs load the port's wire and the
#   repeaters less.
# - The clk pin lies at the notch corner, about 55 um from the center of the sinks' box
#   where the root stands, and the port drives the root with no repeater (up to 60 um).
#   clk_reg's port feed starts with a BUFx16f at the pin and repeats every 40 um.
# - Balance: each tree cell may step down to a weaker master of its kind while its latest
#   register stays at or before the tree's latest, within 8 ps, and the slew at every pin
#   that it drives stays under 50 ps at SS on estimates (the limit is 60 ps at every corner).
#   The SRAM taps follow, from drivers the balance left strong, and a second balance with
#   the taps in place.
# - Two regroup passes move each sink to the quarter whose center lies nearest, so that
#   sinks beside a node are not served from the far side of it (runs/clock_tree_equal.rst).
set cts_gate_cluster 12
set cts_cluster_diameter 20
set cts_gate_sizes {{6 ICGx3_ASAP7_75t_R} {10 ICGx4_ASAP7_75t_R} {999 ICGx5_ASAP7_75t_R}}
set cts_gate_wire_per_load 8.0     ;# um of spread counted as one more register
set cts_leaf_size 20
set cts_leaf_buffers {{8 BUFx4f_ASAP7_75t_L} {999 BUFx6f_ASAP7_75t_L}}
set cts_htree {levels 3 node_buffer BUFx16f_ASAP7_75t_L repeater BUFx12f_ASAP7_75t_L
    tap_buffers {{6 BUFx8_ASAP7_75t_L} {12 BUFx12f_ASAP7_75t_L} {999 BUFx16f_ASAP7_75t_L}}
    tap_direct 0 cluster 16 cluster_diameter 30 cluster_buffer BUFx16f_ASAP7_75t_L
    port_buffer BUFx16f_ASAP7_75t_L port_segment 60 port_reach 60 regroup 2}
set cts_reg_htree {levels 2 node_buffer BUFx16f_ASAP7_75t_L repeater BUFx16f_ASAP7_75t_L
    tap_buffers {{4 BUFx6f_ASAP7_75t_L} {10 BUFx12f_ASAP7_75t_L} {999 BUFx16f_ASAP7_75t_L}}
    tap_direct 999 cluster 0 cluster_diameter 30 cluster_buffer BUFx12f_ASAP7_75t_L
    port_buffer BUFx16f_ASAP7_75t_L port_segment 40 port_reach 20 regroup 0}
set cts_segment 60
# clk_reg's branches cross the south arm's macros, and their repeaters, moved clear of the
# macros, read 72 ps of slew at SS with 60 um segments on the probe.
set cts_reg_segment 40
set cts_balance_masters {
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
     BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}}
set cts_balance_tolerance 8.0
set cts_balance_slew 50.0
set cts_balance_passes 8
set cts_macro_lead 50
set cts_macro_buffer BUFx6f_ASAP7_75t_L
set cts_tap_repeater BUFx12f_ASAP7_75t_L
set cts_tap_repeaters 3
set cts_tap_passes 3
# SRAM taps hang only from drivers that the balance left strong.
set cts_tap_sources {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Hold is repaired 10 ps past zero before routing. The estimates read internal hold paths
# up to 9 ps optimistic against the extraction (runs/correlation.rst), but 15 ps left 3,046
# endpoints to repair on global routes, over 40 minutes; the eco stage repairs the rest on
# the extraction.
set hold_margin 10

# SCAN ORDER
# Chains are reordered along the clock tree, cluster by cluster (flow/lib/scan_order.tcl).
# On C12's tree the order by arrival in 20 ps buckets left 4,935 SI pins under the 10 ps
# hold margin on estimates; the order along the tree left 249 (runs/recovery.rst).

# CLOCK TREE LIMITS
# From the clock-tree budget of the plan (doc/plan.rst). Slew at every pin of the tree,
# skew, insertion and the SRAM lead hold at every corner and mode; sign-off holds the
# registers' clock pins to the same slew at TT.
set clock_slew_max_ns 0.060
set clock_skew_max_ns 0.060
set clock_insertion_max_ns 0.350
set clock_macro_lead_tolerance_ns 0.030

# ROUTING
set route_bottom_layer M2
set route_clock_bottom_layer M4
set route_adjustment 0.25
set slew_margin 20
