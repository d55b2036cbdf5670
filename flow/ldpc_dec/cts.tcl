source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/scan_order.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

read_db [flow_env FLOW_INPUT_DB]
flow_dont_use
flow_read_sdc impl
flow_set_rc
set block [flow_block]

# SRAM CLOCK PINS
# The tree builder would put the nine SRAMs on a macro tree of their own, with an
# arrival unrelated to the registers'. Their clock pins are taken off before the tree
# is built and tapped from it afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_sink_buffer \
    -apply_ndr none
flow_mark "clock tree"

# BUFFER PLACES
# The register clock's tree is small and split between two groups of registers 100 um
# apart, so all its buffers follow their loads; in the core clock's tree only the leaves
# do. A long wire from a clock port to its root buffer gets repeaters.
set moves [relocate_leaf_buffers $cts_buffer_move_min]
incr moves [relocate_tree_buffers clk_reg $cts_buffer_move_min 3]
repair_clock_nets -max_wire_length $cts_port_wire_max
flow_mark "buffer places ($moves moves)"

# TREE TRIM
set ::clock_tree_built 1
flow_read_sdc impl
estimate_parasitics -placement
set trim [trim_delay_buffers clk]
flow_mark "tree trim"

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
    puts "delay buffers trimmed, ungated and gated register means before and after (ps): $trim"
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
optimize_mirroring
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
