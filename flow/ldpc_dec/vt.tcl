# Vt recovery on the closed, routed design: LVT cells with setup slack to spare become their
# RVT twins in place. The kit draws each RVT cell with the same outline and pins as its LVT
# twin (only the implant layers differ), so the routed wires stay as they are, and the slack
# is read on the extraction of those wires. Clock tree cells keep their masters, so
# insertion and skew do not move, and so do the cells on a port's net, so the port paths
# keep their timing.
set ::env(FLOW_STAGE) route
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

read_db [flow_env FLOW_INPUT_DB]
set ::clock_tree_built 1
flow_read_sdc impl
flow_set_rc
set stage_dir [flow_env FLOW_STAGE_DIR]
set block [flow_block]
read_spef_all_corners $stage_dir/extracted.spef
flow_read_sdc impl
read_spef_all_corners $stage_dir/extracted.spef

# LIMITS
# The final stage's timing on the flow's extraction read the same worst slack as sign-off,
# to 0.05 ps at SS (51.75 and 51.7 ps) and at FF (9.91 and 9.9 ps), on C12 (runs/recovery.rst),
# and this stage changes no wire. A swap may still not take a setup path below vt_setup_floor
# at SS, nor a hold path below the lower of vt_hold_floor and the hold slack before it.
set vt_setup_floor 20.0
set vt_hold_floor 10.0
# The slack thresholds of the passes: each pass swaps every cell whose worst slack is at least
# the threshold, and then takes back the swaps on every path that ends below the floor.
set vt_thresholds {400 300 250 200 160 130 110 90 75 60 50 40 30}

proc vt_twin {master} {
    set name [$master getName]
    if {![string match *_ASAP7_75t_L $name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]R]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Every pin at SS whose slew or capacitance is at least vt_limit_share of its limit, as
# {pin kind ratio}. The listing is sorted by slack, not by share, so it takes every pin.
set vt_limit_share 0.95
# A pin near its limit before the stage may end at most this share of its limit higher.
set vt_limit_tolerance 0.0005
# only to show the check failing
if {[info exists ::env(FLOW_VT_LIMIT_SHARE)]} {
    set vt_limit_share $::env(FLOW_VT_LIMIT_SHARE)
}
if {[info exists ::env(FLOW_VT_LIMIT_TOLERANCE)]} {
    set vt_limit_tolerance $::env(FLOW_VT_LIMIT_TOLERANCE)
}
proc vt_near_limit_pins {} {
    global vt_limit_share
    set pins {}
    set text [capture {report_check_types -max_slew -max_capacitance -corner slow -max_count 1000000}]
    set kind ""
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^max slew} $line]} {
            set kind slew
        } elseif {[regexp {^max capacitance} $line]} {
            set kind capacitance
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
            continue
        }
        if {$kind eq ""} {
            error "vt: limit listing row before its heading: $line"
        }
        incr rows
        if {$limit > 0 && $value >= $vt_limit_share * $limit} {
            lappend pins [list $pin $kind [expr {$value / $limit}]]
        }
    }
    if {$rows == 0} {
        error "vt: no rows in the slew and capacitance listing"
    }
    return $pins
}

# The swapped cells on a pin's net and on the input nets of its driver, depth levels up.
proc vt_pin_net_swaps {pin depth} {
    upvar swapped swapped
    set slash [string last / $pin]
    if {$slash < 0} {
        return {}
    }
    set inst [[flow_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return {}
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    # the net's driver and loads, and the cells on the driver's input nets, whose swaps slow
    # the driver's input slew
    set nets [list [$iterm getNet]]
    set level [list [$iterm getNet]]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach net $level {
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                foreach input [[$other getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        lappend nets {*}$next
        set level $next
    }
    set names {}
    foreach net $nets {
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $swapped $name]} {
                lappend names $name
            }
        }
    }
    return $names
}

# The clock tree: every buffer, inverter and gate from the clock ports to the clock pins.
proc vt_clock_cells {} {
    set cells [dict create]
    set nets {}
    foreach port {clk clk_reg} {
        set bterm [[flow_block] findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "vt: no clock port $port"
        }
        lappend nets [$bterm getNet]
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match ICG* $master] && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
                set output [$inst findITerm Y]
            } else {
                continue
            }
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $cells
}

proc vt_on_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc vt_inst_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

proc vt_swap {inst master} {
    $inst swapMaster $master
}

# The instances on the paths that end below a floor, for setup (max) or hold (min), and
# with wide set, also every cell on the nets of those paths, whose input loads them.
proc vt_path_insts {min_max floor {wide 0}} {
    set insts [dict create]
    set ends [find_timing_paths -path_delay $min_max -slack_max [expr {$floor - 0.005}] -group_path_count 100000 \
        -endpoint_path_count 1]
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            dict set insts [[$iterm getInst] getName] 1
            if {$wide && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    dict set insts [[$other getInst] getName] 1
                }
            }
        }
    }
    return [list [llength $ends] $insts]
}

proc vt_worst {min_max} {
    return [worst_slack -$min_max]
}

set clock_cells [vt_clock_cells]
set candidates {}
set lvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} continue
    set twin [vt_twin $master]
    if {$twin eq ""} continue
    incr lvt
    if {[dict exists $clock_cells [$inst getName]] || [vt_on_port $inst]} continue
    lappend candidates $inst
}
set setup_before [vt_worst max]
set hold_before [vt_worst min]
set hold_floor [expr {min($vt_hold_floor, $hold_before)}]
set setup_floor [expr {min($vt_setup_floor, $setup_before)}]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set near_before_list [vt_near_limit_pins]
set near_before [dict create]
foreach entry $near_before_list {
    dict set near_before [lindex $entry 0]/[lindex $entry 1] [lindex $entry 2]
}
puts "vt: $lvt LVT cells with an RVT twin, [dict size $clock_cells] clock tree cells, [llength $candidates] candidates"
puts [format "vt: before: setup %.2f ps, hold %.2f ps, slew violations %d, capacitance violations %d" \
    $setup_before $hold_before $slew_before $cap_before]
flow_mark "candidates"

set swapped [dict create]
foreach threshold $vt_thresholds {
    set batch {}
    foreach inst $candidates {
        if {[dict exists $swapped [$inst getName]]} continue
        if {[vt_inst_slack $inst] >= $threshold} {
            lappend batch $inst
        }
    }
    foreach inst $batch {
        dict set swapped [$inst getName] [list $inst [$inst getMaster]]
        vt_swap $inst [vt_twin [$inst getMaster]]
    }
    set batch_names [dict create]
    foreach inst $batch {
        dict set batch_names [$inst getName] 1
    }
    # Take back this pass's swaps on each path that ends below its floor, until none does.
    set taken 0
    set wide 0
    for {set round 0} {$round < 20} {incr round} {
        lassign [vt_path_insts max $setup_floor $wide] ends insts
        set back 0
        dict for {name _} $insts {
            if {[dict exists $batch_names $name] && [dict exists $swapped $name]} {
                lassign [dict get $swapped $name] inst master
                vt_swap $inst $master
                dict unset swapped $name
                incr back
            }
        }
        incr taken $back
        if {$ends == 0} break
        if {$back == 0} {
            if {$wide} {
                error "vt: $ends setup paths end below [format %.1f $setup_floor] ps at threshold $threshold and no swap of this pass lies on them or loads them"
            }
            set wide 1
        }
    }
    if {$ends > 0} {
        error "vt: setup paths still end below the floor after 20 rounds at threshold $threshold"
    }
    puts [format "vt: threshold %4d ps: %6d swapped, %5d taken back, setup %.2f ps" $threshold [llength $batch] \
        $taken [vt_worst max]]
}
flow_mark "setup passes"

# Pins new within the limit share, or nearer than before the stage.
proc vt_offending {near_after} {
    global vt_limit_tolerance
    upvar near_before near_before
    set offending {}
    foreach entry $near_after {
        lassign $entry pin kind ratio
        set key $pin/$kind
        if {![dict exists $near_before $key] || $ratio > [dict get $near_before $key] + $vt_limit_tolerance} {
            lappend offending $entry
        }
    }
    return $offending
}

# HOLD, SLEW AND CAPACITANCE
# A slower cell only delays its paths, but an RVT flop has its own hold time; a weaker driver
# can pass a slew or capacitance limit. Swaps on such paths and pins are taken back.
# Taking back a swap for a limit speeds its paths up and can cost hold, and taking one back
# for hold can load a net, so the two passes alternate until the limits take nothing back.
set limit_back 0
set near_after {}
for {set pass 0} {$pass < 4} {incr pass} {
    set limit_back_before $limit_back
    set wide 0
    for {set round 0} {$round < 20} {incr round} {
        lassign [vt_path_insts min $hold_floor $wide] ends insts
        if {$ends == 0} break
        set back 0
        dict for {name _} $insts {
            if {[dict exists $swapped $name]} {
                lassign [dict get $swapped $name] inst master
                vt_swap $inst $master
                dict unset swapped $name
                incr back
            }
        }
        puts "vt: hold: $ends paths below [format %.2f $hold_floor] ps, $back swaps taken back"
        if {$back == 0} {
            if {$wide} {
                error "vt: $ends hold paths end below [format %.2f $hold_floor] ps and no swap lies on them or loads them"
            }
            set wide 1
        }
    }
    # Every pin near its limit takes back the swaps on its net and its driver's input nets; a pin
    # that is still new or nearer than before then reaches one level further up, to eight, and
    # last takes back every swap in its fan-in cone. A slew rises through long buffer strings,
    # such as the enable broadcasts, so a few levels are not always enough.
    set depth 1
    for {set round 0} {$round < 16} {incr round} {
        set near_after [vt_near_limit_pins]
        set offending [vt_offending $near_after]
        set targets [expr {$depth == 1 ? $near_after : $offending}]
        set back 0
        foreach entry $targets {
            foreach name [vt_pin_net_swaps [lindex $entry 0] $depth] {
                if {[dict exists $swapped $name]} {
                    lassign [dict get $swapped $name] cell master
                    vt_swap $cell $master
                    dict unset swapped $name
                    incr back
                }
            }
        }
        incr limit_back $back
        puts "vt: limits: [llength $near_after] pins at [format %.0f [expr {100 * $vt_limit_share}]]% or more of their limit at SS, [llength $offending] new or nearer, $back swaps taken back at depth $depth"
        if {$back == 0} {
            if {[llength $offending] == 0 || $depth == 8} break
            incr depth
        }
    }
    set offending [vt_offending $near_after]
    if {[llength $offending] > 0} {
        # slews again from a full timing update, in case the incremental one left some behind
        sta::find_timing 1
        set near_after [vt_near_limit_pins]
        set offending [vt_offending $near_after]
        puts "vt: limits: [llength $offending] pins new or nearer after a full timing update"
    }
    if {[llength $offending] > 0} {
        set back 0
        foreach entry $offending {
            foreach inst [get_fanin -to [get_pins [lindex $entry 0]] -flat -only_cells] {
                set name [get_full_name $inst]
                if {[dict exists $swapped $name]} {
                    lassign [dict get $swapped $name] cell master
                    vt_swap $cell $master
                    dict unset swapped $name
                    incr back
                }
            }
        }
        incr limit_back $back
        set near_after [vt_near_limit_pins]
        puts "vt: limits: [llength $offending] pins new or nearer took back $back swaps in their fan-in cones"
    }

    if {$limit_back == $limit_back_before} break
}

foreach entry $near_after {
    lassign $entry pin kind ratio
    set key $pin/$kind
    set before_text "new"
    if {[dict exists $near_before $key]} {
        set before_text [format %.4f [dict get $near_before $key]]
    }
    puts [format "vt: near its limit: %s %s %.4f of the limit, before the stage %s" $pin $kind $ratio $before_text]
}
set near_new [vt_offending $near_after]
if {[llength $near_new] > 0} {
    error "vt: [llength $near_new] pins brought nearer than [format %.0f [expr {100 * (1 - $vt_limit_share)}]]% of their limit: [lrange $near_new 0 9]"
}
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "vt: slew and capacitance: $limit_back swaps taken back"
if {$slew_after > $slew_before || $cap_after > $cap_before} {
    error "vt: slew violations $slew_before to $slew_after, capacitance violations $cap_before to $cap_after"
}
# The limit repair before this stage (flow/ldpc_dec/limits.tcl) leaves no pin over a limit, and
# sign-off allows none: a violation that is still there stops the flow here, before the final
# stage and sign-off spend an hour on it.
if {$slew_after > 0 || $cap_after > 0} {
    error "vt: $slew_after slew and $cap_after capacitance violations remain (before the stage: $slew_before and $cap_before)"
}
set setup_after [vt_worst max]
set hold_after [vt_worst min]
if {$setup_after < $setup_floor - 0.005 || $hold_after < $hold_floor - 0.005} {
    error [format "vt: setup %.2f ps (floor %.2f), hold %.2f ps (floor %.2f)" $setup_after $setup_floor $hold_after $hold_floor]
}
set rvt_swapped [dict size $swapped]
puts [format "vt: after: %d of %d candidates swapped to RVT; setup %.2f ps, hold %.2f ps, slew violations %d, capacitance violations %d" \
    $rvt_swapped [llength $candidates] $setup_after $hold_after $slew_after $cap_after]
flow_mark "recovery"

flow_report timing {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 20 -format end -corner slow
    report_checks -path_delay min -group_path_count 20 -format end -corner fast
}
flow_report vt {
    puts "LVT cells with an RVT twin: $lvt; clock tree cells: [dict size $clock_cells]; candidates: [llength $candidates]"
    puts "swapped to RVT: $rvt_swapped"
    puts "pins at [format %.0f [expr {100 * $vt_limit_share}]]% or more of their slew or capacitance limit at SS: [llength $near_before_list] before, [llength $near_after] after"
    foreach entry $near_after {
        puts [format "  %s %s %.4f" {*}$entry]
    }
    puts [format "setup at SS: %.2f ps before, %.2f ps after; hold: %.2f ps before, %.2f ps after" \
        $setup_before $setup_after $hold_before $hold_after]
    report_cell_usage
}
flow_save $design.odb
