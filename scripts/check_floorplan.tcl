source [file dirname [info script]]/check_common.tcl
set block [require_block check_floorplan]
source $root/flow/ldpc_dec/config.tcl

if {[catch {block_property outline} outline]} {
    puts "check_floorplan: FAILED, $outline"
    exit 1
}
lassign $outline die_x1 die_y1 die_notch_x die_notch_y core_x0 core_y0 core_x1 core_y1 notch_x notch_y
set l_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}]
}
set notch [list $die_notch_x $die_notch_y $die_x1 $die_y1]

# OUTLINE
set die [box_um [$block getDieArea]]
if {abs([lindex $die 2] - $die_x1) > 1e-3 || abs([lindex $die 3] - $die_y1) > 1e-3} {
    fail "die box $die differs from the planned outline"
}
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($aspect - $die_aspect) > 0.01} {
    fail [format "core aspect %.3f, planned %.2f" $aspect $die_aspect]
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $notch]} {
        fail "row [$row getName] enters the notch"
    }
}

# UTILIZATION
set area 0.0
set placed 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    set area [expr {$area + [inst_area $inst]}]
    if {![[$inst getMaster] isBlock]} {
        incr cells
        if {[$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
            incr placed
        }
    }
}
set utilization [expr {$area / $l_core}]
if {$placed == 0} {
    if {abs($utilization - $core_utilization) > 0.02} {
        fail [format "floorplan utilization %.1f%%, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
    }
} elseif {$utilization > $place_density || $utilization < $core_utilization - 0.02} {
    fail [format "placed utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * ($core_utilization - 0.02)}] [expr {100 * $place_density}]]
}

# MACROS
# Messages face east, posterior banks west, the degree-one halves face each other.
set plan {
    fakeram7_2048x39 {MY MY MY MY MY}
    fakeram7_64x256 {R0 R0}
    fakeram7_256x256 {MY R0}
}
set macro_boxes {}
dict for {master orients} $plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [plain_name [$inst getName]] $inst]
        }
    }
    set found [lsort -dictionary -index 0 $found]
    if {[llength $found] != [llength $orients]} {
        fail "[llength $found] $master, planned [llength $orients]"
        continue
    }
    foreach item $found orient $orients {
        lassign $item name inst
        set box [box_um [$inst getBBox]]
        lappend macro_boxes $name $box
        if {[$inst getOrient] ne $orient} {
            fail "$name faces [$inst getOrient], planned $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "$name is [$inst getPlacementStatus], not fixed"
        }
        lassign $box x0 y0 x1 y1
        if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3 || [overlaps $box [list $notch_x $notch_y $core_x1 $core_y1]]} {
            fail "$name at $box lies outside the L core"
        }
        if {abs($y0 - $core_y0) > 1e-3 && !($master eq "fakeram7_64x256" && [string match {*g_bank\[1\]*} $name])} {
            fail "$name is not flush with the south core edge"
        }
        foreach value [list $x0 $y0] {
            if {abs($value * 1000 - round($value * 1000)) > 1e-6} {
                fail "$name is off the manufacturing grid"
            }
        }
    }
}
set first_message [lindex [lsort -dictionary [lsearch -all -inline [dict keys $macro_boxes] *u_msg_mem.g_macro*]] 0]
if {$first_message eq ""} {
    fail "no message macro"
} elseif {abs([lindex [dict get $macro_boxes $first_message] 0] - $core_x0) > 1e-3} {
    fail "$first_message is not flush with the west core edge"
}
set names [dict keys $macro_boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        if {[overlaps [dict get $macro_boxes [lindex $names $i]] [dict get $macro_boxes [lindex $names $j]]]} {
            fail "[lindex $names $i] overlaps [lindex $names $j]"
        }
    }
}

# KEEP-OUTS
# No cell within a macro's halo, nothing at all in the notch.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    if {[overlaps $box $notch]} {
        fail "[plain_name [$inst getName]] lies in the notch"
    }
    dict for {name macro} $macro_boxes {
        lassign $macro x0 y0 x1 y1
        set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
        if {[overlaps $box $halo]} {
            fail "[plain_name [$inst getName]] lies in the halo of $name"
        }
    }
}

# PIN SIDES
proc pin_edge {bterm} {
    lassign [block_property outline] die_x1 die_y1 die_notch_x die_notch_y
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {$x0 < 1e-3} { lappend edges west }
            if {$y0 < 1e-3} { lappend edges south }
            if {abs($y1 - $die_y1) < 1e-3 && $x1 <= $die_notch_x + 1e-3} { lappend edges north }
            if {abs($x1 - $die_x1) < 1e-3 && $y1 <= $die_notch_y + 1e-3} { lappend edges east }
            if {abs($y1 - $die_notch_y) < 1e-3 && $x0 >= $die_notch_x - 1e-3} { lappend edges notch }
            if {abs($x1 - $die_notch_x) < 1e-3 && $y0 >= $die_notch_y - 1e-3} { lappend edges notch }
        }
    }
    return [lsort -unique $edges]
}
# clk sits at the notch corner beside the clock tree's root (flow/ldpc_dec/pins.tcl).
set sides {
    s_smp_* west
    s_side_* south
    reg_* south
    clk notch
    clk_reg south
    rst_n south
    rst_reg_n south
    m_dec_* notch
    {scan_in\[15\]} south
    {scan_out\[15\]} south
    scan_* north
    test_mode north
}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain_name [$bterm getName]]
    set planned ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set planned $side
            break
        }
    }
    set edges [pin_edge $bterm]
    incr pins
    if {$planned eq ""} {
        fail "$name has no planned side"
    } elseif {$edges ne $planned} {
        fail "$name is on '$edges', planned $planned"
    } elseif {[string match {s_smp_*} $name]} {
        set message_top [lindex [dict get $macro_boxes $first_message] 3]
        if {[um [[$bterm getBBox] yMin]] < $message_top} {
            fail "$name lies beside the message macros, not the front end"
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "$name has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}

# ROUTING LAYERS
# Signals stay on M1 to M7, as the limits file and the flow both say.
set limits [open $root/signoff/ldpc_dec.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $text -> top_layer]} {
    fail "no [routing] top_layer in signoff/ldpc_dec.limits.toml"
} elseif {$top_layer ne $route_top_layer} {
    fail "flow routes to $route_top_layer, limits say $top_layer"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            fail "[plain_name [$net getName]] is routed on [$layer getName]"
            break
        }
    }
}

finish check_floorplan [format "L core %.0f um2, utilization %.1f%% (%d cells), %d pins, %d macros" \
    $l_core [expr {100 * $utilization}] $cells $pins [dict size $macro_boxes]]
