source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl

# Global routing of the placed design, before the clock tree, to read its overflow
# and where it lies. Nothing is saved.
read_db [flow_env FLOW_INPUT_DB]
flow_set_rc
set_routing_layers -signal M2-$route_top_layer -clock M4-$route_top_layer
set_global_routing_layer_adjustment M2-$route_top_layer 0.25
set report [flow_env FLOW_STAGE_DIR]/congestion_gcells.rpt
global_route -allow_congestion -congestion_report_file $report -verbose
flow_mark "global route"
