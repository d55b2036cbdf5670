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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT DELAYS
# The interface budgets hold in func. In shift every port gets a fifth of the 10 ns
# period, and in func the scan ports get a fifth of their chain's clock period.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival clk_reg]
if {$shift} {
    lassign {2000 2000 2000 2000 2000 2000} samples_ps side_ps decisions_ps register_ps scan_core_ps scan_reg_ps
} else {
    lassign {400 550 450 2000 200 1000} samples_ps side_ps decisions_ps register_ps scan_core_ps scan_reg_ps
}

# In implementation the inputs' hold budget is 30 ps tighter than in sign-off. Before
# extraction, a port path into a late gated flop reads up to 29 ps optimistic on hold.
proc port_delay {edge direction max ports} {
    set min [expr {$direction eq "input" && $::sdc_mode eq "impl" ? -30 : 0}]
    set_${direction}_delay {*}$edge -max $max $ports
    set_${direction}_delay {*}$edge -min $min $ports
}

port_delay $core_edge input $samples_ps [get_ports {s_smp_tdata[*] s_smp_tvalid s_smp_tlast}]
port_delay $core_edge output $samples_ps [get_ports s_smp_tready]

port_delay $core_edge input $side_ps [get_ports {s_side_tdata[*] s_side_tvalid s_side_tlast}]
port_delay $core_edge output $side_ps [get_ports s_side_tready]

port_delay $core_edge output $decisions_ps [get_ports {m_dec_tdata[*] m_dec_tvalid m_dec_tlast}]
port_delay $core_edge input $decisions_ps [get_ports m_dec_tready]

port_delay $reg_edge input $register_ps [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
port_delay $reg_edge output $register_ps [get_ports {reg_ack reg_rdata[*]}]

# Chains 0 to 14 shift on clk, chain 15 on clk_reg.
for {set chain 0} {$chain < 15} {incr chain} {
    port_delay $core_edge input $scan_core_ps [get_ports "scan_in\[$chain\]"]
    port_delay $core_edge output $scan_core_ps [get_ports "scan_out\[$chain\]"]
}
port_delay $reg_edge input $scan_reg_ps [get_ports {scan_in[15]}]
port_delay $reg_edge output $scan_reg_ps [get_ports {scan_out[15]}]

set test_controls [get_ports {scan_en test_mode}]
port_delay $core_edge input $scan_core_ps $test_controls
if {$mode eq "impl"} {
    # Both controls are held by case analysis in every sign-off mode. In implementation
    # they get the scan shift period, so their fanout trees are built for 100 MHz while
    # the shift paths that they enable are timed at the functional clock.
    set_max_delay 10000 -from $test_controls -comment "test controls at the shift period"
    # Each chain reaches its scan_out through an AND gate with scan_en (check_scan fails
    # a chain without it), so in func the port is held at 0 and the path from the last
    # flop exists only in shift, which sign-off times at 10 ns. Implementation alone,
    # where scan_en is free, would time it at 1 GHz; it is left out here.
    set_false_path -to [get_ports {scan_out[*]}] -comment "scan_out is live in shift only"
}

# RESETS
# Both resets assert asynchronously and are released through synchronizers in each clock
# domain. Their port paths, through the synchronizers' clear arcs too, are bounded to two
# core cycles, well inside the reset's minimum length, and carry no hold check.
set resets [get_ports {rst_n rst_reg_n}]
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$reg_edge 0 [get_ports rst_reg_n]
set_max_delay 2000 -ignore_clock_latency -from $resets -comment "reset ports within two core cycles"
set_false_path -hold -from $resets -comment "reset ports carry no hold check"
# Reset assertion also drops the stream handshake outputs and reg_ack without a clock
# edge. Those paths get the same two core cycles after the port's own output budget.
set_max_delay [expr {2000 + $samples_ps}] -ignore_clock_latency -from $resets -to [get_ports s_smp_tready] \
    -comment "reset drops s_smp_tready after its output budget"
set_max_delay [expr {2000 + $side_ps}] -ignore_clock_latency -from $resets -to [get_ports s_side_tready] \
    -comment "reset drops s_side_tready after its output budget"
set_max_delay [expr {2000 + $decisions_ps}] -ignore_clock_latency -from $resets -to [get_ports m_dec_tvalid] \
    -comment "reset drops m_dec_tvalid after its output budget"
set_max_delay [expr {2000 + $register_ps}] -ignore_clock_latency -from $resets -to [get_ports reg_ack] \
    -comment "reset drops reg_ack after its output budget"

# CLOCK CROSSINGS
# Register address and data cross from clk_reg flops into clk logic, qualified by the
# synchronized request. The bound stays below the synchronizer's latency of two clk cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] \
    -comment "qualified register data into clk within one core cycle"
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk] \
    -comment "qualified register data carries no hold check"
# Read data and the acknowledge return into clk_reg flops, qualified by the synchronized
# acknowledge, within one clk_reg period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] \
    -comment "qualified read data into clk_reg within one register cycle"
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg] \
    -comment "qualified read data carries no hold check"
