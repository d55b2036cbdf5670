# ROOT
# The port buffer from buffer_ports stays as the root.
proc test_tree_root {port} {
    set net [[[flow_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [test_tree_is_buffer [$iterm getInst]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

proc test_tree_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Every buffer below the root is removed and its loads go back on the root, so the
# tree can be rebuilt after the loads have moved or been rewired.
proc test_tree_flatten {root} {
    set nets [list $root]
    set buffers {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![test_tree_is_buffer $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]] > 0} continue
            lappend buffers $inst
            lappend nets $output
        }
    }
    foreach buffer [lreverse $buffers] {
        set output [[$buffer findITerm Y] getNet]
        $output setDoNotTouch 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $root
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    return [llength $buffers]
}

proc test_tree_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLUSTERING
# Items are {x y object} in database units. A group is cut in two across its longer
# side until it has at most fanout items within radius (um) of its centroid. The cut
# falls where both halves fill their share of full clusters, so a band of 400 loads
# and a fanout of 24 ends in 17 clusters, not 32 halves.
proc test_tree_centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set count [llength $items]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc test_tree_split {items fanout radius} {
    set count [llength $items]
    lassign [test_tree_centroid $items] center_x center_y
    set reach 0
    set x_min [set x_max $center_x]
    set y_min [set y_max $center_y]
    foreach item $items {
        lassign $item x y
        set reach [expr {max($reach, abs($x - $center_x) + abs($y - $center_y))}]
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    if {$count <= 1 || ($count <= $fanout && ($radius eq "" || [um $reach] <= $radius))} {
        return [list $items]
    }
    set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set parts [expr {max(2, int(ceil($count / double($fanout))))}]
    set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
    set cut [expr {min(max($cut, 1), $count - 1)}]
    return [concat [test_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $fanout $radius] \
                   [test_tree_split [lrange $sorted $cut end] $fanout $radius]]
}

# One buffer per cluster, at the centroid of what it drives. Returns the new drivers
# as items for the level above. A trunk level passes a lone item up as it is.
proc test_tree_level {port level clusters master} {
    set block [flow_block]
    set drivers {}
    set index 0
    foreach cluster $clusters {
        if {[llength $cluster] == 1 && [string match trunk* $level]} {
            lappend drivers [lindex $cluster 0]
            continue
        }
        set name ${port}_tree_${level}_$index
        incr index
        # A net named as an instance reads back from SPEF as that instance's pins (STA-1652).
        set net [odb::dbNet_create $block ${name}_net]
        set inst [odb::dbInst_create $block $master $name]
        [$inst findITerm Y] connect $net
        foreach item $cluster {
            set iterm [lindex $item 2]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        lassign [test_tree_centroid $cluster] x y
        set x [expr {$x - [$master getWidth] / 2}]
        set y [expr {$y - [$master getHeight] / 2}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend drivers [list {*}[test_tree_center $inst] [$inst findITerm A]]
    }
    return $drivers
}

# TREE
# open_pins names input pins that are still unconnected (SE of scan flops before
# stitching) and join the tree as loads. Nets with no more loads than one leaf takes
# are left to repair_design. Returns {loads buffers}.
proc test_tree {port open_pins leaf_master leaf_fanout leaf_radius branch_master branch_fanout branch_radius} {
    set db [ord::get_db]
    set block [flow_block]
    set leaf_master [$db findMaster $leaf_master]
    set branch_master [$db findMaster $branch_master]
    set root [test_tree_root $port]

    if {[llength $open_pins]} {
        foreach inst [$block getInsts] {
            foreach pin $open_pins {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                    $iterm connect $root
                }
            }
        }
    }

    # Loads by band
    set count 0
    foreach item [test_tree_nets $port] {
        foreach iterm [[lindex $item 1] getITerms] {
            if {[$iterm isInputSignal] && ![test_tree_is_buffer [$iterm getInst]]} {
                incr count
            }
        }
    }
    if {$count <= $leaf_fanout} {
        return [list $count 0]
    }
    test_tree_flatten $root
    set bands [slice_bands]
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [test_tree_center [$iterm getInst]] x y
        set domain rest
        foreach {lane box} $bands {
            lassign $box x0 y0 x1 y1
            if {[um $x] >= $x0 && [um $x] < $x1 && [um $y] >= $y0 && [um $y] < $y1} {
                set domain $lane
                break
            }
        }
        dict lappend loads $domain [list $x $y $iterm]
    }

    # Leaves and lane band drivers
    set clusters {}
    set domains {}
    dict for {domain items} $loads {
        foreach cluster [test_tree_split $items $leaf_fanout $leaf_radius] {
            lappend clusters $cluster
            lappend domains $domain
        }
    }
    set leaves [test_tree_level $port leaf $clusters $leaf_master]
    set groups {}
    foreach leaf $leaves domain $domains {
        dict lappend groups $domain $leaf
    }
    set clusters {}
    dict for {domain items} $groups {
        set radius [expr {$domain eq "rest" ? $branch_radius : ""}]
        lappend clusters {*}[test_tree_split $items $branch_fanout $radius]
    }
    set drivers [test_tree_level $port band $clusters $branch_master]

    # Spine and trunk
    set level 0
    while {[llength $drivers] > 1} {
        set clusters [test_tree_split $drivers $branch_fanout $branch_radius]
        if {[llength $clusters] == [llength $drivers]} break
        set drivers [test_tree_level $port trunk$level $clusters $branch_master]
        incr level
    }

    # Repeaters from the port
    # Drivers that no trunk could join are reached from the port buffer by chains of
    # repeaters at most two branch radii apart, to keep every net of the tree short.
    set source [$root getFirstOutput]
    if {$source eq "NULL"} {
        set start [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
        set start [list [$start xCenter] [$start yCenter]]
    } else {
        set start [test_tree_center [$source getInst]]
    }
    set step [dbu [expr {2 * $branch_radius}]]
    lassign [block_property outline] - - - - - - - - notch_x notch_y
    set chain 0
    foreach item $drivers {
        lassign $start from_x from_y
        lassign $item to_x to_y
        set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set repeaters [expr {int(ceil($length / double($step))) - 1}]
        # The chain turns where the corner stays inside the L, never in the notch.
        set x_first [expr {!($to_x > [dbu $notch_x] && $from_y > [dbu $notch_y])}]
        set load $item
        for {set index $repeaters} {$index > 0} {incr index -1} {
            set along [expr {$length * $index / double($repeaters + 1)}]
            if {$x_first} {
                set run_x [expr {min($along, abs($to_x - $from_x))}]
                set x [expr {round($from_x + ($to_x >= $from_x ? 1 : -1) * $run_x)}]
                set y [expr {round($from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $run_x))}]
            } else {
                set run_y [expr {min($along, abs($to_y - $from_y))}]
                set y [expr {round($from_y + ($to_y >= $from_y ? 1 : -1) * $run_y)}]
                set x [expr {round($from_x + ($to_x >= $from_x ? 1 : -1) * ($along - $run_y))}]
            }
            set load [lindex [test_tree_level $port repeat${chain}_$index [list [list [list $x $y [lindex $load 2]]]] $branch_master] 0]
        }
        [lindex $load 2] connect $root
        incr chain
    }
    set buffers 0
    foreach item [test_tree_nets $port] {
        incr buffers [expr {[lindex $item 0] > 0}]
    }
    return [list $count $buffers]
}

# Nets of the tree from the root down, each as {depth net}.
proc test_tree_nets {port} {
    set found {}
    set nets [list [list 0 [test_tree_root $port]]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] depth net
        set nets [lrange $nets 1 end]
        lappend found [list $depth $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![test_tree_is_buffer $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                lappend nets [list [expr {$depth + 1}] $output]
            }
        }
    }
    return $found
}

# Repair may not split or buffer the tree's nets. The root stays free.
proc test_tree_hold {port hold} {
    foreach item [test_tree_nets $port] {
        set net [lindex $item 1]
        if {[string match ${port}_tree_* [$net getName]]} {
            $net setDoNotTouch $hold
        }
    }
}

# REPORTS
# Slews are the worst of the slow corner on whatever parasitics were last estimated.
proc test_tree_report {ports limit margin} {
    puts [format "%-28s %5s %-22s %6s %8s %10s" net depth driver loads "wire um" "slew ps"]
    set summary {}
    foreach port $ports {
        set worst 0.0
        set buffers 0
        foreach item [test_tree_nets $port] {
            lassign $item depth net
            set driver [$net getFirstOutput]
            set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
            set loads 0
            set slew 0.0
            foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
                incr loads
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            set worst [expr {max($worst, $slew)}]
            if {$depth > 0} {
                incr buffers
            }
            set box [$net getTermBBox]
            set span [expr {[um [$box dx]] + [um [$box dy]]}]
            puts [format "%-28s %5d %-22s %6d %8.1f %10.1f" [$net getName] $depth $cell $loads $span $slew]
        }
        lappend summary [format "%-10s tree buffers %5d, worst load slew %6.1f ps" $port $buffers $worst]
    }
    set over_limit 0
    set over_margin 0
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical */SE] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over_limit
        }
        if {$slew > $margin} {
            incr over_margin
        }
    }
    puts ""
    puts [join $summary \n]
    puts [format "SE pins over %.0f ps: %d, over %.0f ps: %d, worst %.1f ps at %s" \
        $limit $over_limit $margin $over_margin $worst [plain_name $worst_pin]]
}
