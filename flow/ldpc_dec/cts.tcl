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

# TREE AND SRAM TAPS
# flow/lib/clock_tree.tcl: the SRAM clock pins come off, the trees are built and balanced,
# and the SRAM pins are tapped from them at a planned lead on the registers.
flow_mark "clock trees and SRAM taps ([build_clock_trees])"
set macro_clocks $::macro_clocks

# CHAIN ORDER
estimate_parasitics -placement
lassign [scan_restitch [expr {$scan_core_chains + 1}]] clusters removed
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
flow_mark "chain order"
flow_save tree.odb

# LEGALIZATION
slice_adopt
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement
flow_report clock_tree {
    puts "scan chains reordered along the tree (chain, clusters): $clusters, unloaded buffers removed: $removed"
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
