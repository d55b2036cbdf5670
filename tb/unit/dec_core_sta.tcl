# Quick timing of the unplaced dec_core netlist at the SS corner: buffered for
# fanout and slew with zero wire load, so paths are optimistic by the wires.
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x256} {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/NLDM/$macro.lib
}
foreach lib [glob build/dec/lib/asap7sc7p5t_*_RVT_SS_*.lib] {
  read_liberty $lib
}
read_verilog build/dec/synth_dec_core.v
link_design dec_core

create_clock -name clk -period 1.0 [get_ports clk]
set_clock_uncertainty 0.030 [get_clocks clk]
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0.300 -clock clk $inputs
set_output_delay 0.300 -clock clk [all_outputs]
set_case_analysis 0 [get_ports scan_en]
set_load 0.005 [all_outputs]

source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_design
repair_timing -setup -setup_margin 0.0 -max_passes 2000

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout} -digits 3 > build/dec/sta_paths.rpt
report_tns > build/dec/sta_summary.rpt
report_wns >> build/dec/sta_summary.rpt
report_design_area >> build/dec/sta_summary.rpt
