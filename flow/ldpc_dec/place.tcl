source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/test_tree.tcl

read_db [flow_env FLOW_INPUT_DB]
flow_dont_use
flow_read_sdc impl
flow_set_rc
set block [flow_block]

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $io_buffer

# GLOBAL PLACEMENT
# A wirelength-driven pass finds where each lane register sits along its band. The
# registers are then moved into their bands and held, and the timing-driven pass
# places everything else around them.
global_placement -density $place_density -pad_left 1 -pad_right 1
flow_mark "first global placement"
lassign [slice_pull $lane_register_spacing] pulled pull_distance
# CI places by wirelength alone to stay within its time; the build places by timing.
set timing_driven [expr {[flow_env FLOW_TIMING_DRIVEN 1] ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $place_density -pad_left 1 -pad_right 1
slice_release
slice_create_regions
flow_mark "second global placement"

# SCAN CHAINS
set chains [scan_chains $scan_core_chains clk 15 clk_reg $scan_strip]
set lengths [scan_stitch $chains $io_buffer $scan_out_gate scan_en]
remove_unloaded_ties
flow_mark "scan stitching"

# TEST CONTROL TREES
# Built once the flops have their places and the chains are stitched. A tree built before
# the timing-driven pass pulled the flops to its leaves and cost 37 ps of placed setup.
set tree_settings [list $test_tree_leaf_cell $test_tree_leaf_fanout $test_tree_leaf_radius \
    $test_tree_branch_cell $test_tree_branch_fanout $test_tree_branch_radius]
set trees {}
foreach port {scan_en test_mode} {
    lappend trees $port {*}[test_tree $port {} {*}$tree_settings]
    test_tree_hold $port 1
}
flow_mark "test control trees"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
# Synthesis leaves one tie cell for all the constant inputs of a value, over 500 pins
# across the die. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 2 [lindex $synth_tie_low 0]/[lindex $synth_tie_low 1]
repair_tie_fanout -separation 2 [lindex $synth_tie_high 0]/[lindex $synth_tie_high 1]
set adopted [slice_adopt]
# The hold ends here, so the slew repair after the clock tree and after routing can
# still buffer a tree net that routes long.
foreach port {scan_en test_mode} {
    test_tree_hold $port 0
}
flow_mark "repair_design"

# LEGALIZATION
# The placer leaves a few gates over the message macros, at the centroid of their five
# pins; the legalizer may carry them up to the width of the message arm.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {150 100}
# No optimize_mirroring here either: with the same inputs at 7 threads it mirrored 22,127
# instances in C1 and 22,128 in C3, the first difference between the two builds
# (runs/closure_C3.rst). It shortened the placed wire by 1.2%.
check_placement -verbose
global_connect
flow_mark "legalization"

# PLACED TIMING
estimate_parasitics -placement
flow_report timing {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -format end -group_path_count 10
}
flow_report units {
    report_unit_slack 20000
}
flow_report setup {
    check_setup -verbose
}
flow_report place {
    puts "scan chains (chain length): $lengths"
    puts "test control trees (port, loads, buffers): $trees"
    puts "lane registers pulled into bands: $pulled, mean move [format %.1f $pull_distance] um"
    puts "cells joined to lane bands: $adopted"
    report_design_area
    report_cell_usage
}
flow_report test_tree {
    test_tree_report {scan_en test_mode} {*}$test_tree_slews
}
flow_mark "reports"
flow_save $design.odb
