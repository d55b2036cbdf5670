# ARRIVALS
# Arrivals are the latest over the loaded corners, in the library's unit (ps).
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clocks: no arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc register_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set total [expr {$total + [pin_arrival $pin]}]
        incr count
    }
    if {$count == 0} {
        error "clocks: no register on $clock"
    }
    return [expr {$total / $count}]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM TAPS
# The net at the top of the buffered tree that an input pin hangs from: the clock
# port's net or a clock gate's output.
proc tree_root_net {iterm} {
    for {set level 0} {$level < 64} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return $net
        }
        set driver [[$net getFirstOutput] getInst]
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return $net
        }
    }
    error "clocks: no tree root above [[$iterm getInst] getName]"
}

# A tap must come from the tree of the SRAM's own clock net, never from below a clock
# gate that the SRAM was not behind.
proc tap_candidates {root} {
    set candidates {}
    foreach inst [[flow_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        # A driver that the balance may have weakened is no tap: the string's first
        # repeater and its wire would load it past the slew limit.
        if {[info exists ::cts_tap_sources] && [lsearch -exact $::cts_tap_sources [[$inst getMaster] getName]] < 0} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[tree_root_net [$inst findITerm A]] ne $root} continue
        lassign [$inst getLocation] x y
        lappend candidates [list [$output getNet] [pin_arrival [sta_pin $output]] [um $x] [um $y]]
    }
    if {[llength $candidates] == 0} {
        error "clocks: the tree of [$root getName] has no buffer to tap"
    }
    return $candidates
}

proc tap_delay {distance repeaters} {
    return [expr {25.0 + 22.0 * $repeaters + 0.03 * $distance}]
}

proc best_tap {candidates target x y correction repeaters} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        set cost [expr {abs($arrival + [tap_delay $distance $repeaters] + $correction - $target) + 0.05 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $cx $cy $distance]
        }
    }
    return [lrange $best 1 end]
}

# Each SRAM clock pin is fed by a string of repeaters, spaced evenly from a driver of its
# own clock's tree, and a last buffer beside the SRAM. One wire from the tree to the
# SRAM had a slew near 300 ps at its end, and one repeater halfway still 140 ps. The
# driver is the one whose arrival, plus the string, lands nearest to the registers'
# mean less the lead. Each further pass corrects each choice by the delay that the pass
# before measured, and each SRAM keeps, in the end, the choice whose measured arrival came
# nearest to its target (in e7 of runs/clock_tree_equal.rst the last pass's choice for one
# SRAM was 100 ps late).
proc place_tap_string {string tree_net cx cy x y repeaters} {
    [[lindex $string 0] findITerm A] connect $tree_net
    set step 1
    foreach drive $string {
        set share [expr {double($step) / ($repeaters + 1)}]
        $drive setLocation [dbu [expr {$cx + ($x - $cx) * $share}]] [dbu [expr {$cy + ($y - $cy) * $share}]]
        $drive setPlacementStatus PLACED
        incr step
    }
}

proc macro_clock_taps {macro_clocks repeater buffer repeaters lead passes} {
    set block [flow_block]
    set db [ord::get_db]
    set taps {}
    set index 0
    foreach {inst root} $macro_clocks {
        set pin [$inst findITerm clk]
        set tap [odb::dbInst_create $block [$db findMaster $buffer] macro_clock_tap_$index]
        set clock_net [odb::dbNet_create $block macro_clock_tap_${index}_clk]
        $clock_net setSigType CLOCK
        [$tap findITerm Y] connect $clock_net
        $pin connect $clock_net
        set load [$tap findITerm A]
        set string {}
        for {set step $repeaters} {$step > 0} {incr step -1} {
            set drive [odb::dbInst_create $block [$db findMaster $repeater] macro_clock_tap_${index}_drive_$step]
            set wire [odb::dbNet_create $block macro_clock_tap_${index}_wire_$step]
            $wire setSigType CLOCK
            [$drive findITerm Y] connect $wire
            $load connect $wire
            set load [$drive findITerm A]
            set string [linsert $string 0 $drive]
        }
        lassign [iterm_center $pin] x y
        $tap setLocation [dbu $x] [dbu $y]
        $tap setPlacementStatus PLACED
        lappend taps [list $inst $string $root [clock_port_of_net $root] $x $y]
        set correction($index) 0.0
        incr index
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set index 0
        foreach tap $taps {
            lassign $tap inst string root clock x y
            set mean [register_mean_arrival $clock]
            set target($index) [expr {$mean - $lead}]
            lassign [best_tap [tap_candidates $root] $target($index) $x $y $correction($index) $repeaters] \
                tree_net arrival cx cy distance
            place_tap_string $string $tree_net $cx $cy $x $y $repeaters
            set choice($index) [list $tree_net $cx $cy]
            set predicted($index) [expr {$arrival + [tap_delay $distance $repeaters]}]
            incr index
        }
        estimate_parasitics -placement
        set index 0
        foreach tap $taps {
            lassign $tap inst
            set measured [pin_arrival [sta_pin [$inst findITerm clk]]]
            set correction($index) [expr {$measured - $predicted($index)}]
            set error [expr {abs($measured - $target($index))}]
            if {![info exists best($index)] || $error < [lindex $best($index) 0]} {
                set best($index) [list $error {*}$choice($index)]
            }
            incr index
        }
    }
    set index 0
    foreach tap $taps {
        lassign $tap inst string root clock x y
        lassign $best($index) error tree_net cx cy
        place_tap_string $string $tree_net $cx $cy $x $y $repeaters
        incr index
    }
    estimate_parasitics -placement
    return $taps
}

proc clock_port_of_net {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clocks: [$net getName] has no driver"
    }
    return [clock_port_of [[$driver getInst] findITerm A]]
}

proc macro_tap_report {macro_clocks} {
    set rows {}
    foreach {inst net} $macro_clocks {
        set pin [$inst findITerm clk]
        set input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
        while {[string match macro_clock_tap_* [[[[$input getNet] getFirstOutput] getInst] getName]]} {
            set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
        }
        set tree_net [$input getNet]
        set clock [clock_port_of_net $net]
        set mean [register_mean_arrival $clock]
        set arrival [pin_arrival [sta_pin $pin]]
        lappend rows [list [plain_name [$inst getName]] [$tree_net getName] $arrival $mean [expr {$mean - $arrival}]]
    }
    return $rows
}

# SRAM TAP TRIM
# After routing, each SRAM tap's string is sized, one master at a time, to bring the SRAM's
# lead on its clock's registers' mean inside the window at both corners that the eco stage
# loads. A pin's latest arrival there is its SS late arrival and its earliest the FF early
# one; the SDC derates every cell and net of the tree alike (late_derate and early_derate),
# so the FF late lead that check_clocks reads is the early lead times their ratio. Each step
# takes the one move, a cell of the string one master up or down, that most raises the
# lead's distance to the nearer edge of the window at either corner, and keeps the slew at
# every pin of the string and at the SRAM within the limit. Placement estimates in the tree
# stage aimed the taps 35 ps apart at SS on C6's routed wires (runs/clock_tree_equal.rst).
proc register_mean_arrivals {clock} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set late [expr {$late + [pin_arrival $pin]}]
        set value [get_property $pin arrival_min_rise]
        if {![string is double -strict $value] || abs($value) > 1e9} {
            error "clocks: no early arrival at [get_full_name $pin]"
        }
        set early [expr {$early + $value}]
        incr count
    }
    if {$count == 0} {
        error "clocks: no register on $clock"
    }
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc macro_tap_string {inst} {
    set cells {}
    set pin [$inst findITerm clk]
    while {1} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match macro_clock_tap_* [[$driver getInst] getName]]} break
        lappend cells [$driver getInst]
        set pin [[$driver getInst] findITerm A]
    }
    return $cells
}

proc macro_tap_margin {inst means low high ratio} {
    lassign $means late_mean early_mean
    set pin [sta_pin [$inst findITerm clk]]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $early] || abs($early) > 1e9} {
        error "clocks: no early arrival at [get_full_name $pin]"
    }
    set slow [expr {$late_mean - [pin_arrival $pin]}]
    set fast [expr {($early_mean - $early) * $ratio}]
    return [list [expr {min($slow - $low, $high - $slow, $fast - $low, $high - $fast)}] $slow $fast]
}

proc macro_tap_slew {inst cells} {
    set worst [get_property [sta_pin [$inst findITerm clk]] slew_max]
    foreach cell $cells {
        set worst [expr {max($worst, [get_property [sta_pin [$cell findITerm A]] slew_max])}]
    }
    return $worst
}

proc macro_tap_trim {macro_clocks families low high slew_limit ratio steps} {
    set rows {}
    set means [dict create]
    foreach {inst net} $macro_clocks {
        set clock [clock_port_of_net $net]
        if {![dict exists $means $clock]} {
            dict set means $clock [register_mean_arrivals $clock]
        }
        set mean [dict get $means $clock]
        set cells [macro_tap_string $inst]
        lassign [macro_tap_margin $inst $mean $low $high $ratio] margin slow fast
        set before [format "%.1f/%.1f" $slow $fast]
        set moves 0
        for {set step 0} {$step < $steps} {incr step} {
            set best ""
            foreach cell $cells {
                set family [master_family $cell $families]
                set master [[$cell getMaster] getName]
                set index [lsearch -exact $family $master]
                foreach move {-1 1} {
                    set next [expr {$index + $move}]
                    if {$index < 0 || $next < 0 || $next >= [llength $family]} continue
                    resize_tree_cell $cell [lindex $family $next]
                    set trial [lindex [macro_tap_margin $inst $mean $low $high $ratio] 0]
                    set slew [macro_tap_slew $inst $cells]
                    resize_tree_cell $cell $master
                    if {$slew <= $slew_limit && $trial > $margin + 0.5 && ($best eq "" || $trial > [lindex $best 0])} {
                        set best [list $trial $cell [lindex $family $next]]
                    }
                }
            }
            if {$best eq ""} break
            lassign $best margin cell master
            resize_tree_cell $cell $master
            incr moves
        }
        lassign [macro_tap_margin $inst $mean $low $high $ratio] margin slow fast
        lappend rows [format "%s %s -> %.1f/%.1f ps (SS/FF), %d steps" [plain_name [$inst getName]] $before $slow $fast $moves]
    }
    return $rows
}
