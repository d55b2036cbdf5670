# MODE
# func and shift are the sign-off modes. The flow reads mode impl, which is func with
# scan_en and test_mode left free, so that shift paths get setup and hold repair too.
if {![info exists ::sdc_mode]} {
    set ::sdc_mode $::env(SIGNOFF_MODE)
}
set mode $::sdc_mode
if {$mode ni {func shift impl}} {
    error "ldpc_dec.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
# Scan shift runs both clock ports at 100 MHz.
set clk_period [expr {$shift ? 10000 : 1000}]
set clk_reg_period [expr {$shift ? 10000 : 5000}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $clk_reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have only a typical view, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# TEST CONTROLS
# Static in each sign-off mode: functional with scan and reset bypass off, shift with both on.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICALS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4.0 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival clk_reg]

set samples_in [get_ports {s_smp_tdata[*] s_smp_tvalid s_smp_tlast}]
set_input_delay {*}$core_edge -max 400 $samples_in
set_input_delay {*}$core_edge -min 0 $samples_in
set_output_delay {*}$core_edge -max 400 [get_ports s_smp_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_smp_tready]

set side_in [get_ports {s_side_tdata[*] s_side_tvalid s_side_tlast}]
set_input_delay {*}$core_edge -max 550 $side_in
set_input_delay {*}$core_edge -min 0 $side_in
set_output_delay {*}$core_edge -max 550 [get_ports s_side_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_side_tready]

set decisions_out [get_ports {m_dec_tdata[*] m_dec_tvalid m_dec_tlast}]
set_output_delay {*}$core_edge -max 450 $decisions_out
set_output_delay {*}$core_edge -min 0 $decisions_out
set_input_delay {*}$core_edge -max 450 [get_ports m_dec_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_dec_tready]

set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 2000 $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set_output_delay {*}$reg_edge -max 2000 $register_out
set_output_delay {*}$reg_edge -min 0 $register_out

# Scan ports carry a fifth of their chain's period outside. Chain 15 shifts on clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set reg_scan_in [get_ports {scan_in[15]}]
set reg_scan_out [get_ports {scan_out[15]}]
set_input_delay {*}$core_edge -max [expr {0.2 * $clk_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.2 * $clk_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$reg_edge -max [expr {0.2 * $clk_reg_period}] $reg_scan_in
set_input_delay {*}$reg_edge -min 0 $reg_scan_in
set_output_delay {*}$reg_edge -max [expr {0.2 * $clk_reg_period}] $reg_scan_out
set_output_delay {*}$reg_edge -min 0 $reg_scan_out

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max [expr {0.2 * $clk_period}] $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls
if {$mode eq "impl"} {
    # Both controls are held by case analysis in every sign-off mode. In implementation
    # they get the scan shift period, so their fanout trees are built for 100 MHz while
    # the shift paths that they enable are timed at the functional clock.
    set_max_delay 10000 -from $test_controls
}

# RESETS
# Both resets assert asynchronously and are released through synchronizers in each clock
# domain. Their port paths are bounded to one core period and carry no hold check.
set resets [get_ports {rst_n rst_reg_n}]
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$reg_edge 0 [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Register address and data cross from clk_reg flops into clk logic, qualified by the
# synchronized request. The bound stays below the synchronizer's latency of two clk cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# Read data and the acknowledge return into clk_reg flops, qualified by the synchronized
# acknowledge, within one clk_reg period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
