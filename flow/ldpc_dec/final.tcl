source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

read_db [flow_env FLOW_INPUT_DB]
set stage_dir [flow_env FLOW_STAGE_DIR]

# FILL
# Fillers of every Vt flavour, so each gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
flow_mark "fill"

# NAMES
# A net named as an instance makes the written netlist illegal Verilog (the SRAM clock
# taps are one case), so such nets are renamed.
set renamed 0
foreach net [[flow_block] getNets] {
    set name [$net getName]
    if {[[flow_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "flow: $renamed nets renamed apart from instances"

# VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
flow_save $design.odb
write_def $stage_dir/$design.def.tmp
file rename -force $stage_dir/$design.def.tmp $stage_dir/$design.def
write_verilog $stage_dir/$design.v
flow_mark "views"

# EXTRACTED TIMING
# The port budgets take their reference register from the clock arrivals, so the
# constraints are read after the parasitics, and the parasitics once more after them.
set ::clock_tree_built 1
extract_spef $stage_dir/extracted.spef
read_spef_all_corners $stage_dir/extracted.spef
flow_read_sdc impl
read_spef_all_corners $stage_dir/extracted.spef
flow_report timing {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -format end -corner slow
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 -corner slow
    report_checks -path_delay min -format end -group_path_count 20 -corner fast
    report_clock_skew
}
flow_report final {
    report_design_area
    report_cell_usage
}
flow_mark "reports"
