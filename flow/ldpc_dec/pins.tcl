# Pins sit on the L's own edges at evenly spread track positions: M4 on the vertical
# edges, M5 on the horizontal ones.
proc ports {pattern} {
    set names {}
    foreach bterm [[flow_block] getBTerms] {
        set name [plain_name [$bterm getName]]
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

proc pin_row {names edge from to} {
    lassign [block_property outline] die_x1 die_y1 notch_x notch_y
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set depth 0.15
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west    { set layer M4; set xy [list $depth $track] }
            notch_v { set layer M4; set xy [list [expr {$notch_x - $depth}] $track] }
            south   { set layer M5; set xy [list $track $depth] }
            north   { set layer M5; set xy [list $track [expr {$die_y1 - $depth}]] }
            notch_h { set layer M5; set xy [list $track [expr {$notch_y - $depth}]] }
        }
        set size [expr {$layer eq "M4" ? {0.3 0.024} : {0.024 0.3}}]
        place_pin -pin_name $name -layer $layer -location $xy -pin_size $size
        incr index
    }
}

# SAMPLES
# West edge beside the front end, above the message macros.
set samples [concat [ports s_smp_tdata*] [ports s_smp_tvalid] [ports s_smp_tlast] [ports s_smp_tready]]
pin_row $samples west [expr {$core_y0 + $message_h + 2 * $macro_halo}] [expr {$core_y1 - 2.0}]

# CLOCK AND CORE RESET
# clk on the notch's vertical edge at its corner, the corner of the L that lies next to the
# center of the sinks' box, where the root of the clock tree stands: the port drives the root
# with no repeater (runs/clock_tree_equal.rst). rst_n on the south edge at the middle of the
# lane block, which holds most of the clk registers.
lassign [block_property outline] die_x1 die_y1 die_notch_x die_notch_y
pin_row {clk} notch_v [expr {$die_notch_y + 1.0}] [expr {$die_notch_y + 1.0}]
set lane_middle [expr {($lane_x0 + $lane_x1) / 2}]
pin_row {rst_n} south $lane_middle $lane_middle

# SIDE INFORMATION
# South edge under the posterior banks and the first degree-one half.
set side [concat [ports s_side_tdata*] [ports s_side_tvalid] [ports s_side_tlast] [ports s_side_tready]]
pin_row $side south [expr {$posterior_x + 1.0}] [expr {$degree_x0 + $degree_w - 1.0}]

# REGISTER PORT
# South edge under the packer's channel and the second degree-one half, with chain 15.
set register [concat {clk_reg rst_reg_n} [ports reg_req] [ports reg_we] [ports reg_addr*] [ports reg_wdata*] \
    [ports reg_ack] [ports reg_rdata*] {scan_in[15] scan_out[15]}]
pin_row $register south [expr {$degree_x0 + $degree_w + 1.0}] [expr {$core_x1 - 1.0}]

# DECISIONS
# Both inner edges of the notch, spreading out from its corner.
lassign [block_property outline] die_x1 die_y1 die_notch_x die_notch_y
set decisions [concat [ports m_dec_tdata*] [ports m_dec_tvalid] [ports m_dec_tlast] [ports m_dec_tready]]
set half [expr {[llength $decisions] / 2}]
set start_v [expr {$die_notch_y + 2.0}]
set start_h [expr {$die_notch_x + 2.0}]
pin_row [lrange $decisions 0 [expr {$half - 1}]] notch_v $start_v [expr {$start_v + 0.96 * ($half - 1)}]
pin_row [lrange $decisions $half end] notch_h $start_h [expr {$start_h + 0.96 * ([llength $decisions] - $half - 1)}]

# TEST
# North edge of the west arm: controls and the fifteen core chains.
set test {scan_en test_mode}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_row $test north [expr {$core_x0 + 10.0}] [expr {$notch_x - 10.0}]
