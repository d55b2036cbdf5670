source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/clock_tree.tcl
source $::env(FLOW_ROOT)/flow/lib/scan_order.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

read_db [flow_env FLOW_INPUT_DB]
flow_dont_use
flow_read_sdc impl
flow_set_rc
set block [flow_block]

# SRAM CLOCK PINS
# The SRAM clock pins are taken off before the tree is built and tapped from it
# afterwards, at a planned lead on the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}

# TREE
set clones [clone_clock_gates $cts_gate_cluster $cts_cluster_diameter]
set resized [size_clock_gates $cts_gate_sizes $cts_gate_wire_per_load]
set clk_tree [build_htree clk [clock_tree_sinks clk $cts_sink_buffer $cts_cluster_size $cts_cluster_diameter] \
    $cts_htree $cts_segment]
set clk_reg_tree [build_htree clk_reg [clock_tree_sinks clk_reg $cts_sink_buffer $cts_cluster_size $cts_cluster_diameter] \
    $cts_reg_htree $cts_segment]
set ::clock_tree_built 1
flow_read_sdc impl
estimate_parasitics -placement
flow_mark "clock tree ($clones gate clones, $resized gates resized; branch lengths, repeaters and port\
    repeaters: clk $clk_tree, clk_reg $clk_reg_tree)"

# SRAM TAPS
macro_clock_taps $macro_clocks $cts_tap_repeater $cts_macro_buffer $cts_tap_repeaters $cts_macro_lead $cts_tap_passes
flow_mark "SRAM taps"

# CHAIN ORDER
estimate_parasitics -placement
lassign [scan_restitch [expr {$scan_core_chains + 1}] $scan_order_bucket $scan_strip] buckets removed
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
flow_mark "chain order"
flow_save tree.odb

# LEGALIZATION
slice_adopt
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement
flow_report clock_tree {
    puts "scan chains reordered (chain buckets): $buckets, unloaded buffers removed: $removed"
    puts "SRAM clock taps (instance, tree net, arrival ps, registers' mean ps, lead ps):"
    foreach row [macro_tap_report $macro_clocks] {
        puts [format "  %-40s %-28s %8.1f %8.1f %8.1f" {*}$row]
    }
    report_clock_skew
    report_clock_latency
    report_clock_properties
}
flow_report timing_cts {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
}
flow_mark "legalized tree"

# TIMING REPAIR
# Setup at the slow corner, then hold at the fast one, with the SLVT cells now free.
repair_timing -setup -repair_tns 100
flow_mark "setup repair"
repair_timing -hold -hold_margin $hold_margin
flow_mark "hold repair"
slice_adopt
detailed_placement -max_displacement {150 100}
# No optimize_mirroring here: in two builds of the same inputs (R1 and NU2) it mirrored
# 22 of the new hold buffers differently, the only difference in the databases after this
# stage, and every route after it differed (runs/release.rst).
check_placement -verbose
global_connect
flow_mark "legalization"

# REPORTS
estimate_parasitics -placement
flow_report timing {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -format end -group_path_count 20 -corner fast
    report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 -corner fast
}
flow_report units {
    report_unit_slack 20000
}
flow_report cts {
    report_design_area
    report_cell_usage
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
flow_mark "reports"
flow_save $design.odb
