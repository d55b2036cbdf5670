# The ECO loads the views of the routing stage.
set ::env(FLOW_STAGE) route
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

# Rounds: the first two (eco, eco2) balance the clock and repair with every move; the closing
# round (eco3, FLOW_ECO_ROUND=close) leaves the clock and the nets as they are routed. In the
# clean builds C9 and C10 the second round's repair read +50.2 ps of setup on its estimates,
# and its new buffers on the broadcast of the g_post[3] gate enables, routed, read -58.8 and
# -56.1 ps (runs/clock_tree_equal.rst). The closing round therefore leaves the clock tree alone
# and only sizes: slew and capacitance are repaired only where they are over their limits,
# setup by sizing, pin and Vt swaps with no new buffer and no buffer taken out, and hold as in
# the other rounds. With 29 tree cells also stepped up for slew over 50 ps, the round on C10's
# routed design read -16.8 ps of hold on the SI pins of lanes 5 and 12 once routed (E4).
set eco_round [flow_env FLOW_ECO_ROUND balance]
if {$eco_round ni {balance close}} {
    error "eco: FLOW_ECO_ROUND is $eco_round, not balance or close"
}

# Margins of the repair on extracted parasitics. The nets that the repair touches are
# routed again afterwards, and setup then read 40 ps worse than the repair's own estimate
# on route-4 and 39 ps worse on R1 (runs/eco_route.rst, runs/release.rst); hold reads 9 ps
# optimistic with both corners loaded (runs/correlation.rst).
set eco_setup_margin 50
set eco_hold_margin 10
set eco_slew_margin 20

read_db [flow_env FLOW_INPUT_DB]
flow_dont_use
set ::clock_tree_built 1
flow_read_sdc impl
flow_set_rc
set stage_dir [flow_env FLOW_STAGE_DIR]
set block [flow_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer

# EXTRACTED TIMING
# Slack is read from the routed wires, with the kit's extraction rules, from parasitics
# written in a session of their own.
# The port budgets take their reference register from the clock arrivals, so the
# constraints are read again after the parasitics, and the parasitics once more.
read_spef_all_corners $stage_dir/extracted.spef
flow_read_sdc impl
read_spef_all_corners $stage_dir/extracted.spef
proc eco_timing_report {name} {
    flow_report $name {
        report_worst_slack -max
        report_tns
        report_worst_slack -min
        report_check_types -max_slew -max_capacitance -violators
        report_checks -path_delay max -group_path_count 20 -format end -corner slow
        report_checks -path_delay min -group_path_count 20 -format end -corner fast
    }
}
eco_timing_report timing_before
flow_mark "extraction"

# GLOBAL ROUTES
# The guides kept in the routed database miss some pins after detailed routing
# (GRT-0304), and repair on routes restored from them alone stopped with RSZ-0074. A
# global route ahead of the repair's incremental session gives it routes for the nets
# that it changes. The other nets keep their extracted parasitics.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_iterations 50
flow_mark "global route"

# REPAIR
proc cell_state {} {
    set state [dict create]
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc cell_touched {before inst} {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    return [expr {![dict exists $before $name] || [dict get $before $name] ne $now}]
}
# A net is described by the pins on it and by the master, place and orientation of
# their cells, so a pin swap or a removed buffer changes it as well as a new cell does.
proc net_state {} {
    set state [dict create]
    foreach net [[flow_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}
set before [cell_state]
set nets_before [net_state]
set groups [dict create]
foreach inst [$block getInsts] {
    dict set groups [$inst getName] [$inst getGroup]
}
global_route -start_incremental

# CLOCK BALANCE
# The tree stage balances the clock on placement estimates; after routing its slowed early
# branches came out faster again (C6: 82.5 ps of skew at SS, 42.1 ps on the probe). Each round
# balances clk once more with the same step-down, on the extracted wires, before the repair;
# the resized cells' nets are routed again with the repair's. One round of it on C6's routed
# database left 51.3, 37.5 and 36.0 ps of skew at SS, TT and FF after its routing, against
# 82.5, 53.2 and 39.9 without it (runs/clock_tree_equal.rst).
# A cell that feeds an SRAM tap keeps its master, and a cell whose driven slew is over the
# tree stage's limit (cts_balance_slew) steps up first. A step down keeps 5 ps more slew
# margin than in the tree stage: a net whose pins changed is routed again after the round,
# and in C6's eco round one cluster buffer's net read 51.7 ps at SS before it and 63.7 ps
# after it (runs/clock_tree_equal.rst).
set eco_balance_slew [expr {$cts_balance_slew - 5.0}]
source $::env(FLOW_ROOT)/flow/lib/clock_tree.tcl
set ::clock_tree_extracted 1
if {$eco_round eq "close"} {
    set ::clock_tree_extracted 0
} else {
    flow_mark "clock balance ([balance_clock_tree clk $cts_balance_masters $cts_balance_tolerance \
        $eco_balance_slew $cts_balance_passes 0 $cts_balance_slew] passes, steps down and steps up)"

    # SRAM TAP TRIM
    # Each SRAM's tap string is sized on the extracted wires so that its lead lies inside the
    # window at SS and at FF (flow/lib/clocks.tcl, macro_tap_trim). The SDC derates the tree
    # by 1.05 late and 0.95 early, so the FF late lead is the early lead times 1.05/0.95.
    set macro_clocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_clocks $inst [[$inst findITerm clk] getNet]
        }
    }
    set lead_low [expr {$cts_macro_lead - 1000.0 * $clock_macro_lead_tolerance_ns}]
    set lead_high [expr {$cts_macro_lead + 1000.0 * $clock_macro_lead_tolerance_ns}]
    foreach row [macro_tap_trim $macro_clocks $cts_balance_masters $lead_low $lead_high $eco_balance_slew \
            [expr {1.05 / 0.95}] 8] {
        puts "SRAM tap trim: $row"
    }
    set ::clock_tree_extracted 0
    flow_mark "SRAM tap trim"
}
if {$eco_round eq "close"} {
    repair_design -slew_margin 0 -cap_margin 0
    if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffering \
            -skip_gate_cloning -skip_buffer_removal} message]} {
        puts "flow: setup repair by sizing stopped ($message); no setup repair in this round"
    }
} else {
    repair_design -slew_margin $eco_slew_margin
    # The repair builds buffer trees from the global routes, and in the clean build C6 the second
    # round stopped on a net whose routes it could not follow (RSZ-0074), with and without
    # -skip_buffering (runs/clock_tree_equal.rst). The repair then runs again with sizing, pin and Vt
    # swaps only; if that stops too, the round goes on without a setup repair. Each case says so in
    # the log, and the stage's timing report and sign-off read the result.
    if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin} message]} {
        puts "flow: setup repair stopped ($message); repaired again by sizing, pin and Vt swaps only"
        if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin \
                -sequence "sizeup,swap,vt_swap"} message]} {
            puts "flow: setup repair by sizing stopped too ($message); no setup repair in this round"
        }
    }
}
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin} message]} {
    puts "flow: hold repair stopped ($message); no further hold repair in this round"
}

# LEGALIZATION
# New cells join the lane slice they stand in. Cells that were there before keep their
# group: a routed cell can lie in a gap between slices, and adopting it there would
# leave it outside its region with no room to move.
slice_adopt
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $groups $name]} continue
    set old [dict get $groups $name]
    set now [$inst getGroup]
    if {$now eq $old} continue
    $now removeInst $inst
    if {$old ne "NULL"} {
        $old addInst $inst
    }
}
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [cell_touched $before $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A full lane slice can leave a new or grown cell without a site (DPL-0017 on the clean
# run at 7d0a217). The changed cells other than registers then leave their slices and
# are placed again with a wider window.
if {[catch {detailed_placement -max_displacement {60 20}} message]} {
    puts "flow: eco legalization failed ($message), changed cells leave their slices"
    set released 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![cell_touched $before $inst] || [is_register $inst]} continue
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
            incr released
        }
    }
    puts "flow: $released changed cells left their slices"
    detailed_placement -max_displacement {150 60}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGED NETS
# global_route -end_incremental takes up the wires of every net that the repair touched,
# including nets where it only tried a move, and the routing session takes up whatever is
# left on the changed nets. The list is kept in the database, so it travels with the
# placement that it describes.
set touched 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [cell_touched $before $inst]} {
        incr touched
    }
}
set changed {}
dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend changed $name
    }
}
block_property eco_changed_nets $changed
global_route -end_incremental
flow_mark "repair ($touched cells touched, [llength $changed] nets changed)"

# New nets are timed on the repair's own estimates until the design is routed again.
eco_timing_report timing_repaired
flow_save eco_placed.odb
