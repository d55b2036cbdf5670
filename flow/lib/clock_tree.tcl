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

# TREE
# Registers on the clock net itself get leaf buffers, in clusters like a gate's.
proc clock_tree_sinks {port leaf_buffer limit diameter} {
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
        set inst [drive_pins $leaf_buffer clkbuf_$name clknet_$name [lmap item $group {lindex $item 0}] \
            {*}[group_centroid $group]]
        lappend sinks [$inst findITerm A]
        incr index
    }
    return $sinks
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
        if {$cluster > 0} {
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
        set master [lindex $tap_buffers end 1]
        foreach {most choice} [concat {*}$tap_buffers] {
            if {[llength $items] <= $most} {
                set master $choice
                break
            }
        }
        return [drive_pins $master clkbuf_$name clknet_$name [lmap item $items {lindex $item 0}] $x $y]
    }
    set node [odb::dbInst_create [flow_block] [[ord::get_db] findMaster $node_buffer] clkbuf_$name]
    place_at $node $x $y
    set net [odb::dbNet_create [flow_block] clknet_$name]
    $net setSigType CLOCK
    [$node findITerm Y] connect $net
    set quarters [list [list $x0 $y0 $x $y] [list $x $y0 $x1 $y] [list $x0 $y $x $y1] [list $x $y $x1 $y1]]
    foreach quarter $quarters {
        lassign $quarter qx0 qy0 qx1 qy1
        set inside {}
        foreach item $items {
            lassign $item iterm ix iy
            if {$ix >= $qx0 && $ix < $qx1 && $iy >= $qy0 && $iy < $qy1} {
                lappend inside $item
            }
        }
        set child [htree_node $inside $quarter [expr {$level + 1}] $spec]
        if {$child eq ""} continue
        lassign [iterm_center [$child findITerm A]] cx cy
        repeat_to $net [$child findITerm A] $x $y $cx $cy [lindex $repeaters $level] $node_buffer \
            clkbuf_${name}_[llength [$net getITerms]]
    }
    return $node
}

# The longest branch of each level, from the same points that the nodes will take.
proc htree_lengths {items box level levels lengths} {
    lassign $box x0 y0 x1 y1
    lassign [group_center $items] xm ym
    lassign [clear_of_macros $xm $ym] x y
    if {$level == $levels} {
        return $lengths
    }
    foreach quarter [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]] {
        lassign $quarter qx0 qy0 qx1 qy1
        set inside {}
        foreach item $items {
            lassign $item iterm ix iy
            if {$ix >= $qx0 && $ix < $qx1 && $iy >= $qy0 && $iy < $qy1} {
                lappend inside $item
            }
        }
        if {[llength $inside] == 0} continue
        lassign [clear_of_macros {*}[group_center $inside]] cx cy
        lset lengths $level [expr {max([lindex $lengths $level], abs($cx - $x) + abs($cy - $y))}]
        set lengths [htree_lengths $inside $quarter [expr {$level + 1}] $levels $lengths]
    }
    return $lengths
}

# A string of evenly spaced repeaters from a driver's net to a load pin.
proc repeat_to {net load x y cx cy count master prefix} {
    for {set step $count} {$step > 0} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set along [expr {$share * (abs($cx - $x) + abs($cy - $y))}]
        set horizontal [expr {abs($cx - $x)}]
        if {$along <= $horizontal} {
            set rx [expr {$x + ($cx > $x ? $along : -$along)}]
            set ry $y
        } else {
            set rx $cx
            set ry [expr {$y + ($cy > $y ? 1 : -1) * ($along - $horizontal)}]
        }
        set repeater [drive_pins $master ${prefix}_r$step clknet_[string range ${prefix}_r$step 7 end] \
            [list $load] $rx $ry]
        set load [$repeater findITerm A]
    }
    $load connect $net
}

proc feed_from_port {port load buffer segment} {
    set bterm [[flow_block] findBTerm $port]
    set box [$bterm getBBox]
    set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [iterm_center $load] x y
    set count [expr {max(0, int(ceil((abs($x - $px) + abs($y - $py)) / $segment)) - 1)}]
    repeat_to [$bterm getNet] $load $px $py $x $y $count $buffer clkbuf_${port}_port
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
    set lengths [htree_lengths $items $box 0 $levels [lrepeat $levels 0.0]]
    dict set spec repeaters [lmap length $lengths {expr {max(0, int(ceil($length / $segment)) - 1)}}]
    set root [htree_node $items $box 0 $spec]

    set count [feed_from_port $port [$root findITerm A] [dict get $spec node_buffer] $segment]
    return [list [lmap length $lengths {format %.0f $length}] [dict get $spec repeaters] $count]
}
