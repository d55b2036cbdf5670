source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

set stage_dir [flow_env FLOW_STAGE_DIR]
# FLOW_ROUTE_RESUME=1 starts from the globally routed database that this stage saved,
# after a stop in detailed routing.
set resume [flow_env FLOW_ROUTE_RESUME 0]
read_db [expr {$resume ? "$stage_dir/global.odb" : [flow_env FLOW_INPUT_DB]}]
flow_dont_use
set ::clock_tree_built 1
flow_read_sdc impl
flow_set_rc
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow left after its
# iterations, so detailed routing never starts on an overflowed design.
if {!$resume} {
    set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
    global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion_gcells.rpt -verbose
    flow_mark "global route"
    estimate_parasitics -global_routing
    flow_read_sdc impl
    estimate_parasitics -global_routing
    flow_report timing_global {
        report_worst_slack -max
        report_tns
        report_worst_slack -min
    }

    # REPAIR ON GLOBAL ROUTES
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    slice_adopt
    detailed_placement -max_displacement {150 100}
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt
    flow_mark "repair on global routes"
    estimate_parasitics -global_routing
    flow_report timing_repaired {
        report_worst_slack -max
        report_tns
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 20 -format end
        report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
        report_checks -path_delay min -format end -group_path_count 20 -corner fast
    }
    flow_report units {
        report_unit_slack 20000
    }
    flow_save global.odb
}

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
flow_mark "detailed route"
source $::env(FLOW_ROOT)/flow/ldpc_dec/eco_drc.tcl
route_drc_check $stage_dir/route_drc.rpt [detailed_route_num_drvs]
check_antennas -report_file $stage_dir/antenna.rpt
flow_report route {
    report_design_area
    report_cell_usage
}
flow_save $design.odb
