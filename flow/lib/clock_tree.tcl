# CLOCK TREE
# The tree is built by these procedures rather than by the tree builder, whose strings of
# delay buffers between gated and free branches scale differently over the corners. Every
# register sits exactly one cell below the tree, either a clock gate that drives one
# cluster of registers or a leaf buffer for free registers. An H-tree of equal depth
# feeds those cells, so that all of them see the same cells in the same order.

# Items are lists {iterm x y}, in um.
proc split_items {items limit {diameter 1e9}} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && $width + $height <= $diameter} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
        [split_items [lrange $sorted $half end] $limit $diameter]]
}

proc items_of {iterms} {
    return [lmap iterm $iterms {list $iterm {*}[iterm_center $iterm]}]
}

proc group_center {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc group_centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# A point on a macro or its halo is moved to the nearest point clear of every halo and
# inside the core. The channels between macros have no rows, and legalization would
# otherwise carry the cell far from its loads.
proc macro_halos {halo} {
    set boxes {}
    foreach inst [[flow_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
            [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    }
    return $boxes
}

proc is_clear {x y} {
    lassign $::clock_tree_core x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    foreach box $::clock_tree_halos {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

proc clear_of_macros {x y} {
    if {![info exists ::clock_tree_halos]} {
        set ::clock_tree_halos [macro_halos [expr {$::macro_halo + 0.5}]]
        set core [[flow_block] getCoreArea]
        set ::clock_tree_core [list [expr {[um [$core xMin]] + 2}] [expr {[um [$core yMin]] + 2}] \
            [expr {[um [$core xMax]] - 2}] [expr {[um [$core yMax]] - 2}]]
    }
    for {set distance 0} {$distance < 300} {incr distance} {
        foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
            set step [expr {$dx != 0 && $dy != 0 ? $distance / 2.0 : $distance}]
            set cx [expr {$x + $dx * $step}]
            set cy [expr {$y + $dy * $step}]
            if {[is_clear $cx $cy]} {
                return [list $cx $cy]
            }
        }
    }
    error "clock tree: no free point near $x $y"
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

# Inserts a cell that drives the given input pins from a new net, its input left open.
proc drive_pins {master_name inst_name net_name iterms x y} {
    set block [flow_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    return $inst
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# GATE CLONES
# A gate with more registers than a cluster holds is cloned, one gate for each cluster of
# its registers, placed at the cluster. The clones share the enable and test inputs.
proc clone_clock_gates {limit diameter} {
    set block [flow_block]
    set clones 0
    foreach gate [$block getInsts] {
        if {![is_clock_gate $gate]} continue
        set output [[$gate findITerm GCLK] getNet]
        set groups [split_items [items_of [net_loads $output]] $limit $diameter]
        place_at $gate {*}[group_centroid [lindex $groups 0]]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set name [$gate getName]_clone_$index
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            place_at $clone {*}[group_centroid $group]
            incr clones
        }
    }
    return $clones
}

# Gates are sized to the registers that they drive, counting the spread of the
# registers as further loads.
proc size_clock_gates {sizes wire_per_load} {
    set db [ord::get_db]
    set resized 0
    foreach gate [[flow_block] getInsts] {
        if {![is_clock_gate $gate]} continue
        set items [items_of [net_loads [[$gate findITerm GCLK] getNet]]]
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set count [expr {[llength $items] + $spread / $wire_per_load}]
        set master [lindex $sizes end 1]
        foreach {most choice} [concat {*}$sizes] {
            if {$count <= $most} {
                set master $choice
                break
            }
        }
        if {[[$gate getMaster] getName] ne $master} {
            $gate swapMaster [$db findMaster $master]
            incr resized
        }
    }
    return $resized
}

# The first master of a list {{most master} ...} whose most covers the count, else the last.
proc sized_for {count sizes} {
    foreach {most choice} [concat {*}$sizes] {
        if {$count <= $most} {
            return $choice
        }
    }
    return [lindex $sizes end 1]
}

# TREE
# Registers on the clock net itself get leaf buffers, in clusters like a gate's.
proc clock_tree_sinks {port leaf_buffers limit diameter} {
    set root_net [[[flow_block] findBTerm $port] getNet]
    set registers {}
    set sinks {}
    foreach iterm [net_loads $root_net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_clock_gate $inst]} {
            lappend sinks $iterm
        } else {
            lappend registers $iterm
        }
    }
    set index 0
    foreach group [split_items [items_of $registers] $limit $diameter] {
        set name ${port}_leaf_$index
        set inst [drive_pins [sized_for [llength $group] $leaf_buffers] clkbuf_$name clknet_$name [lmap item $group {lindex $item 0}] \
            {*}[group_centroid $group]]
        lappend sinks [$inst findITerm A]
        incr index
    }
    return $sinks
}

proc items_box {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [expr {[tcl::mathfunc::max {*}$xs] + 0.01}] [expr {[tcl::mathfunc::max {*}$ys] + 0.01}]]
}

# A node's sinks in four groups: the quarters that the point (x, y) cuts their box into, and
# then, for regroup passes, each sink moved to the group whose center lies nearest to it, so
# that sinks beside a parent are not served from a child on the far side of it.
proc htree_quarters {items x y regroup} {
    array set group {0 {} 1 {} 2 {} 3 {}}
    foreach item $items {
        lassign $item iterm ix iy
        lappend group([expr {($ix >= $x ? 1 : 0) + ($iy >= $y ? 2 : 0)}]) $item
    }
    for {set pass 0} {$pass < $regroup} {incr pass} {
        set centers {}
        foreach index {0 1 2 3} {
            lappend centers [expr {[llength $group($index)] ? [group_center $group($index)] : ""}]
        }
        array set group {0 {} 1 {} 2 {} 3 {}}
        foreach item $items {
            lassign $item iterm ix iy
            set best -1
            set best_distance 1e9
            foreach center $centers index {0 1 2 3} {
                if {$center eq ""} continue
                lassign $center cx cy
                set distance [expr {abs($ix - $cx) + abs($iy - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lappend group($best) $item
        }
    }
    return [list $group(0) $group(1) $group(2) $group(3)]
}

# Each node of the H-tree sits at the center of its sinks' bounding box and drives the
# four quarters that this point divides its rectangle into, through the same number of
# repeaters on every branch of a level. A quarter without sinks gets no branch. Below
# each tap of the last level, the sinks of its rectangle are gathered in clusters, each
# with a buffer. The box center keeps the longest branch of each level short; at the
# sinks' centroid, which the dense lanes pull towards them, the front end's registers
# were the latest of all (runs/clock_tree_center.rst).
proc htree_node {items box level spec} {
    if {[llength $items] == 0} {
        return ""
    }
    lassign $box x0 y0 x1 y1
    lassign [group_center $items] x y
    dict with spec {}
    set name ${port}_H${level}_$::clock_tree_index
    incr ::clock_tree_index
    if {$level == $levels} {
        if {$cluster > 0 && [llength $items] > $tap_direct} {
            set loads {}
            set index 0
            foreach group [split_items $items $cluster $cluster_diameter] {
                set inst [drive_pins $cluster_buffer clkbuf_${name}_$index clknet_${name}_$index \
                    [lmap item $group {lindex $item 0}] {*}[group_center $group]]
                lappend loads [list [$inst findITerm A] {*}[iterm_center [$inst findITerm A]]]
                incr index
            }
            set items $loads
        }
        set master [sized_for [llength $items] $tap_buffers]
        return [drive_pins $master clkbuf_$name clknet_$name [lmap item $items {lindex $item 0}] $x $y]
    }
    set node [odb::dbInst_create [flow_block] [[ord::get_db] findMaster $node_buffer] clkbuf_$name]
    place_at $node $x $y
    set net [odb::dbNet_create [flow_block] clknet_$name]
    $net setSigType CLOCK
    [$node findITerm Y] connect $net
    foreach inside [htree_quarters $items $x $y $regroup] {
        if {[llength $inside] == 0} continue
        set child [htree_node $inside [items_box $inside] [expr {$level + 1}] $spec]
        if {$child eq ""} continue
        lassign [iterm_center [$child findITerm A]] cx cy
        repeat_to $net [$child findITerm A] $x $y $cx $cy [lindex $repeaters $level] $repeater \
            clkbuf_${name}_[llength [$net getITerms]]
    }
    return $node
}

# The longest branch of each level, from the same points that the nodes will take.
proc htree_lengths {items box level levels lengths regroup} {
    lassign $box x0 y0 x1 y1
    lassign [group_center $items] xm ym
    lassign [clear_of_macros $xm $ym] x y
    if {$level == $levels} {
        return $lengths
    }
    foreach inside [htree_quarters $items $xm $ym $regroup] {
        if {[llength $inside] == 0} continue
        lassign [clear_of_macros {*}[group_center $inside]] cx cy
        lset lengths $level [expr {max([lindex $lengths $level], abs($cx - $x) + abs($cy - $y))}]
        set lengths [htree_lengths $inside [items_box $inside] [expr {$level + 1}] $levels $lengths $regroup]
    }
    return $lengths
}

# A string of evenly spaced repeaters from a driver's net to a load pin. The repeaters follow
# whichever L, horizontal or vertical first, keeps them nearer their points once they are
# moved clear of the macros (runs/clock_tree_probe.rst, route_around.tcl).
proc branch_points {x y cx cy count horizontal_first} {
    set points {}
    set total [expr {abs($cx - $x) + abs($cy - $y)}]
    for {set step $count} {$step > 0} {incr step -1} {
        set along [expr {double($step) / ($count + 1) * $total}]
        if {$horizontal_first} {
            set first [expr {abs($cx - $x)}]
            if {$along <= $first} {
                set point [list [expr {$x + ($cx > $x ? $along : -$along)}] $y]
            } else {
                set point [list $cx [expr {$y + ($cy > $y ? 1 : -1) * ($along - $first)}]]
            }
        } else {
            set first [expr {abs($cy - $y)}]
            if {$along <= $first} {
                set point [list $x [expr {$y + ($cy > $y ? $along : -$along)}]]
            } else {
                set point [list [expr {$x + ($cx > $x ? 1 : -1) * ($along - $first)}] $cy]
            }
        }
        lappend points $point
    }
    return $points
}

proc branch_detour {points} {
    set detour 0.0
    foreach point $points {
        lassign $point px py
        lassign [clear_of_macros $px $py] qx qy
        set detour [expr {$detour + abs($qx - $px) + abs($qy - $py)}]
    }
    return $detour
}

proc repeat_along {net load points master prefix} {
    set step [llength $points]
    foreach point $points {
        lassign $point rx ry
        set repeater [drive_pins $master ${prefix}_r$step clknet_[string range ${prefix}_r$step 7 end] \
            [list $load] $rx $ry]
        set load [$repeater findITerm A]
        incr step -1
    }
    $load connect $net
}

proc repeat_to {net load x y cx cy count master prefix} {
    set points [branch_points $x $y $cx $cy $count 1]
    if {$count > 0} {
        set other [branch_points $x $y $cx $cy $count 0]
        if {[branch_detour $other] < [branch_detour $points]} {
            set points $other
        }
    }
    repeat_along $net $load $points $master $prefix
}

# The port drives the root directly where it lies within port_reach of it. Farther off, the
# first repeater stands at the pin, so that the port's own driver sees a short wire, and the
# others are spaced evenly up to the root.
proc feed_from_port {port load buffer segment port_reach} {
    set bterm [[flow_block] findBTerm $port]
    set box [$bterm getBBox]
    set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [iterm_center $load] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance <= $port_reach} {
        $load connect [$bterm getNet]
        return 0
    }
    set count [expr {max(1, int(ceil($distance / $segment)))}]
    # Points from the root's end to the pin's, the last one at the pin, along whichever L
    # keeps them nearer their points once they are moved clear of the macros.
    set points [branch_points $px $py $x $y [expr {$count - 1}] 1]
    set other [branch_points $px $py $x $y [expr {$count - 1}] 0]
    if {[branch_detour $other] < [branch_detour $points]} {
        set points $other
    }
    lappend points [list $px $py]
    repeat_along [$bterm getNet] $load $points $buffer clkbuf_${port}_port
    return $count
}

proc build_htree {port sinks spec segment} {
    set ::clock_tree_index 0
    set items [items_of $sinks]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [expr {[tcl::mathfunc::max {*}$xs] + 0.01}] [expr {[tcl::mathfunc::max {*}$ys] + 0.01}]]
    dict set spec port $port
    set levels [dict get $spec levels]
    set lengths [htree_lengths $items $box 0 $levels [lrepeat $levels 0.0] [dict get $spec regroup]]
    dict set spec repeaters [lmap length $lengths {expr {max(0, int(ceil($length / $segment)) - 1)}}]
    set root [htree_node $items $box 0 $spec]

    set count [feed_from_port $port [$root findITerm A] [dict get $spec port_buffer] [dict get $spec port_segment] \
        [dict get $spec port_reach]]
    return [list [lmap length $lengths {format %.0f $length}] [dict get $spec repeaters] $count]
}

# BALANCE
# The tree is balanced to equal arrival, on placement estimates, by giving early cells a
# weaker master of their own kind, never by adding cells. Each pass reads every register's
# arrival, then walks the tree from the port down: a cell whose latest register is earlier
# than the tree's latest by more than the tolerance steps down one master at a time while its
# latest register stays at or before the tree's latest and the slew at every pin that it
# drives stays within the limit. A cell that changed leaves its subtree to the next pass.
# On extracted wires (::clock_tree_extracted), in the eco rounds, two rules are added. A cell
# that feeds an SRAM tap keeps its master: the balance reads only the registers, and after
# the balance of C6's eco round a tap's driver was a BUFx5, below the BUFx8 that a tap may
# hang from, and its SRAM read a lead of 16.3 ps at FF. And a cell whose driven slew is over
# raise_limit first steps up until it is within it: C6's cluster buffer clkbuf_clk_H3_59_7
# read 51.7 ps at a gate's clock pin on the extracted wires, and 63.7 ps after the eco round
# had routed that net again, with no change to the buffer (runs/clock_tree_equal.rst).
proc clock_tree_cells {port} {
    set root_net [[[flow_block] findBTerm $port] getNet]
    set order {}
    set children [dict create]
    set registers [dict create]
    set tap_drivers [dict create]
    set queue [list $root_net ""]
    while {[llength $queue]} {
        lassign $queue net parent
        set queue [lrange $queue 2 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[string match macro_clock_tap_* $name] && $parent ne ""} {
                dict set tap_drivers $parent 1
            }
            if {[[$inst getMaster] isBlock] || [string match macro_clock_tap_* $name]} continue
            if {[string match clkbuf_* $name] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend order $inst
                dict lappend children $parent $inst
                set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
                lappend queue [$output getNet] $inst
            } else {
                dict lappend registers $parent [sta_pin $iterm]
            }
        }
    }
    # Registers under each cell, from the bottom up.
    set below [dict create]
    foreach inst [lreverse $order] {
        set pins [expr {[dict exists $registers $inst] ? [dict get $registers $inst] : {}}]
        if {[dict exists $children $inst]} {
            foreach child [dict get $children $inst] {
                lappend pins {*}[dict get $below $child]
            }
        }
        dict set below $inst $pins
    }
    return [list $order $children $below $tap_drivers]
}

proc latest_of {pins} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [pin_arrival $pin])}]
    }
    return $latest
}

proc driven_slew {inst} {
    set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set worst 0.0
    foreach iterm [net_loads [$output getNet]] {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# replace_cell, not swapMaster, so that the timer sees the change. It drops the wire
# estimates of the cell's nets, which are estimated again before the next timing query.
# On extracted parasitics (::clock_tree_extracted) the routed wires' parasitics stay.
proc resize_tree_cell {inst master} {
    replace_cell [get_cells [$inst getName]] $master
    if {[info exists ::clock_tree_extracted] && $::clock_tree_extracted} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        est::estimate_parasitic_net [get_nets -of_objects [sta_pin $iterm]]
    }
}

proc master_family {inst families} {
    set family {}
    foreach candidate $families {
        if {[lsearch -exact $candidate [[$inst getMaster] getName]] >= 0} {
            set family $candidate
        }
    }
    return $family
}

# Each cell, in the order given, steps up one master of its kind at a time while the slew at a
# pin that it drives is over the limit. Returns the count of steps.
proc raise_slews {cells families limit} {
    set raised 0
    foreach inst $cells {
        set family [master_family $inst $families]
        set index [lsearch -exact $family [[$inst getMaster] getName]]
        while {$index >= 0 && $index < [llength $family] - 1 && [driven_slew $inst] > $limit} {
            incr index
            resize_tree_cell $inst [lindex $family $index]
            incr raised
        }
    }
    return $raised
}

proc balance_clock_tree {port families tolerance slew_limit passes {fresh_estimate 1} {raise_limit ""}} {
    set db [ord::get_db]
    lassign [clock_tree_cells $port] order children below tap_drivers
    set root_pins [dict get $below [lindex $order 0]]
    set steps 0
    set raised 0
    set extracted [expr {[info exists ::clock_tree_extracted] && $::clock_tree_extracted}]
    if {$raise_limit eq ""} {
        set raise_limit $slew_limit
    }
    if {!$extracted} {
        set tap_drivers [dict create]
    } else {
        set raised [raise_slews $order $families $raise_limit]
        puts [format "clock tree balance: %s, %d steps up for slew over %.1f ps, %d SRAM tap drivers kept" \
            $port $raised $raise_limit [dict size $tap_drivers]]
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set arrival [dict create]
        set latest -1e9
        set earliest 1e9
        foreach pin $root_pins {
            set value [pin_arrival $pin]
            dict set arrival $pin $value
            set latest [expr {max($latest, $value)}]
            set earliest [expr {min($earliest, $value)}]
        }
        set skip [dict create]
        set changed 0
        foreach inst $order {
            if {[dict exists $skip $inst] || [dict exists $tap_drivers $inst]} continue
            set pins [dict get $below $inst]
            if {[llength $pins] == 0} continue
            set late -1e9
            foreach pin $pins {
                set late [expr {max($late, [dict get $arrival $pin])}]
            }
            if {$latest - $late <= $tolerance} continue
            set family [master_family $inst $families]
            set index [lsearch -exact $family [[$inst getMaster] getName]]
            set moved 0
            while {$index > 0 && $latest - $late > $tolerance} {
                set previous [[$inst getMaster] getName]
                resize_tree_cell $inst [lindex $family [expr {$index - 1}]]
                set trial [latest_of $pins]
                if {$trial > $latest || [driven_slew $inst] > $slew_limit} {
                    resize_tree_cell $inst $previous
                    break
                }
                set late $trial
                incr index -1
                incr moved
            }
            if {$moved} {
                incr changed
                incr steps $moved
                set queue [expr {[dict exists $children $inst] ? [dict get $children $inst] : {}}]
                while {[llength $queue]} {
                    set queue [lassign $queue child]
                    dict set skip $child 1
                    if {[dict exists $children $child]} {
                        lappend queue {*}[dict get $children $child]
                    }
                }
            }
        }
        puts [format "clock tree balance: %s pass %d, earliest %.1f ps, latest %.1f ps, %d cells stepped down" \
            $port $pass $earliest $latest $changed]
        if {$changed == 0} break
    }
    # The same arrivals on a fresh estimate of every net, as a check on the per-net estimates;
    # on extracted parasitics (fresh_estimate 0) the arrivals are read again as they stand.
    if {$fresh_estimate} {
        estimate_parasitics -placement
    }
    set late -1e9
    set early 1e9
    foreach pin $root_pins {
        set value [pin_arrival $pin]
        set late [expr {max($late, $value)}]
        set early [expr {min($early, $value)}]
    }
    puts [format "clock tree balance: %s after %d passes, %s: earliest %.1f ps, latest %.1f ps" \
        $port [expr {$pass + 1}] [expr {$fresh_estimate ? "on a fresh estimate" : "as extracted"}] $early $late]
    return [list [expr {$pass + 1}] $steps $raised]
}

# The tree stage up to the SRAM taps, as flow/ldpc_dec/cts.tcl runs it with the settings of
# flow/ldpc_dec/backend.tcl; the clock-tree probe runs the same. The SRAM clock pins are taken
# off before the tree is built and tapped from it afterwards, at a planned lead on the
# registers. Returns a line for the log.
proc build_clock_trees {} {
    set macro_clocks {}
    foreach inst [[flow_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        lappend macro_clocks $inst [$pin getNet]
        $pin disconnect
    }
    set clones [clone_clock_gates $::cts_gate_cluster $::cts_cluster_diameter]
    set resized [size_clock_gates $::cts_gate_sizes $::cts_gate_wire_per_load]
    set clk_tree [build_htree clk [clock_tree_sinks clk $::cts_leaf_buffers $::cts_leaf_size \
        $::cts_cluster_diameter] $::cts_htree $::cts_segment]
    set clk_reg_tree [build_htree clk_reg [clock_tree_sinks clk_reg $::cts_leaf_buffers $::cts_leaf_size \
        $::cts_cluster_diameter] $::cts_reg_htree $::cts_reg_segment]
    set ::clock_tree_built 1
    flow_read_sdc impl
    estimate_parasitics -placement
    # Balanced before the SRAM taps, which aim at the balanced registers' mean and hang only
    # from drivers that the balance left strong (cts_tap_sources), and again with the taps'
    # strings loading the tree (runs/clock_tree_equal.rst, e3 to e7).
    set balance {}
    foreach port {clk clk_reg} {
        lappend balance $port [balance_clock_tree $port $::cts_balance_masters $::cts_balance_tolerance \
            $::cts_balance_slew $::cts_balance_passes]
    }
    set ::macro_clocks $macro_clocks
    macro_clock_taps $macro_clocks $::cts_tap_repeater $::cts_macro_buffer $::cts_tap_repeaters $::cts_macro_lead \
        $::cts_tap_passes
    estimate_parasitics -placement
    foreach port {clk clk_reg} {
        lappend balance $port [balance_clock_tree $port $::cts_balance_masters $::cts_balance_tolerance \
            $::cts_balance_slew $::cts_balance_passes]
    }
    return "$clones gate clones, $resized gates resized; branch lengths, repeaters and port repeaters:\
        clk $clk_tree, clk_reg $clk_reg_tree; balance passes, steps down and steps up: $balance"
}
