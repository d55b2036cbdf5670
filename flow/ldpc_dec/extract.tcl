# Parasitics of the routed database for the ECO, in a session of their own.
set ::env(FLOW_STAGE) route
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl

read_db [flow_env FLOW_INPUT_DB]
extract_spef [flow_env FLOW_STAGE_DIR]/extracted.spef.tmp
file rename -force [flow_env FLOW_STAGE_DIR]/extracted.spef.tmp [flow_env FLOW_STAGE_DIR]/extracted.spef
