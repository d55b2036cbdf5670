# DESIGN
set design ldpc_dec
set lanes [expr {[info exists ::env(FLOW_LANES)] ? $::env(FLOW_LANES) : 24}]
set macro_masters {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x256}

# SYNTHESIS
# LVT maps the logic and the flops; RVT and SLVT enter only through sizing in OpenROAD.
set synth_vts {L}
set synth_period_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set place_vts {L R SL}
set core_utilization 0.52
# The L is held at the height that the netlist frozen at RTL freeze gives at the 52%
# starting utilization (core 347.544 x 267.300 um, die 356.184 x 275.940 um), so later
# netlist changes raise the utilization a little instead of growing the die.
set core_height 267.300
set die_aspect 1.3
set core_margin 4.32
set macro_halo 4.0
set macro_gap 4.0
set tap_distance 25
set scan_growth 0.25

# SCAN
# Synchronizer wrappers stay out of the chains.
set scan_exclude {*sync*}
set scan_core_chains 15
set scan_strip 10.0
set scan_out_gate AND2x2_ASAP7_75t_R

# STAGES
set stage_corners {floorplan slow place slow congestion slow cts {slow fast} route {slow fast} final {slow fast}}
set slvt_stages {cts route}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG*}

# PLACEMENT
set place_density 0.62
set lane_register_spacing 2.0
set slvt_share_max 0.28
set io_buffer BUFx2_ASAP7_75t_L

# ROUTING
set route_top_layer M7

# TEST CONTROLS
# Leaves drive clusters of scan enables, band and trunk buffers drive leaves. Slews
# are in ps at the slow corner, the second being the target for placed estimates.
set test_tree_leaf_cell BUFx6f_ASAP7_75t_R
set test_tree_leaf_fanout 20
set test_tree_leaf_radius 15.0      ;# um from the cluster's centroid
set test_tree_branch_cell BUFx12f_ASAP7_75t_R
set test_tree_branch_fanout 24
set test_tree_branch_radius 40.0
set test_tree_slews {320 260}
