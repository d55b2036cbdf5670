# Quick static timing of dec_core alone at the SS corner, unplaced and without wires.
# The netlist comes from the flow's synthesis script run on the decoder sources.
set kit $::env(FLOW_HOME)/platforms/asap7
set netlist build/dec/sta/dec_core.v

foreach lib [glob build/dec/sta/lib/*] {
  read_liberty $lib
}
foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS*.lib] {
  read_liberty $lib
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x256} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design dec_core

# Liberty time unit is 1 ps.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

report_checks -path_delay max -group_path_count 4000 -endpoint_path_count 1 -digits 1 -format end > build/dec/sta/endpoints.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > build/dec/sta/paths.rpt
report_wns
report_tns
