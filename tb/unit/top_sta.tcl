# Quick look at the unplaced netlist of the block without dec_core, at the SS corner, after
# buffering and sizing with zero wire load. Paths into and out of the dec_core black box are
# not timed here.
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob build/rtl/lib/asap7sc7p5t_*_RVT_SS_*.lib] {
  read_liberty $lib
}
read_verilog build/rtl/synth_ldpc_dec.sta.v
link_design ldpc_dec
set_cmd_units -time ns -capacitance pF

# CLOCKS
create_clock -name clk -period 1.0 [get_ports clk]
create_clock -name clk_reg -period 5.0 [get_ports clk_reg]
set_clock_uncertainty 0.030 [all_clocks]
# Register address and data cross as qualified data, bounded below the synchronizer latency
set_max_delay 1.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_false_path -from [get_ports {rst_n rst_reg_n}]

# STREAM PORTS
set_input_delay 0.400 -clock clk [get_ports {s_smp_tdata* s_smp_tvalid s_smp_tlast}]
set_output_delay 0.400 -clock clk [get_ports s_smp_tready]
set_input_delay 0.550 -clock clk [get_ports {s_side_tdata* s_side_tvalid s_side_tlast}]
set_output_delay 0.550 -clock clk [get_ports s_side_tready]
set_input_delay 0.450 -clock clk [get_ports m_dec_tready]
set_output_delay 0.450 -clock clk [get_ports {m_dec_tdata* m_dec_tvalid m_dec_tlast}]

# REGISTER PORT
set_input_delay 2.0 -clock clk_reg [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay 2.0 -clock clk_reg [get_ports {reg_ack reg_rdata*}]
set_load 0.005 [all_outputs]

source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_design
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -digits 3 > build/rtl/sta_paths_unsized.rpt
puts "before sizing: wns [sta::worst_slack_cmd max] ns"

repair_timing -setup -setup_margin 0.0 -max_passes 2000

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -digits 3 > build/rtl/sta_paths.rpt
report_tns > build/rtl/sta_summary.rpt
report_wns >> build/rtl/sta_summary.rpt
report_design_area >> build/rtl/sta_summary.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > build/rtl/sta_ends.rpt
