# The ECO loads the views of the routing stage.
set ::env(FLOW_STAGE) route
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

read_db [flow_env FLOW_INPUT_DB]
flow_dont_use
set ::clock_tree_built 1
flow_read_sdc impl
flow_set_rc
set stage_dir [flow_env FLOW_STAGE_DIR]
set block [flow_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer

# EXTRACTED TIMING
# Slack is read from the routed wires, with the kit's extraction rules.
read_spef_all_corners $stage_dir/extracted.spef
flow_report timing_before {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay min -group_path_count 20 -format end -corner fast
}
flow_mark "extraction"

# REPAIR
# Cells that the repair adds, resizes or moves get their nets rerouted, and only those.
proc cell_state {} {
    set state [dict create]
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set before [cell_state]
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
slice_adopt
detailed_placement -max_displacement {150 100}
check_placement -verbose
global_connect
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    incr touched
}
global_route -end_incremental
flow_mark "repair ($touched cells touched)"

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
flow_mark "detailed route"
flow_save $design.odb
