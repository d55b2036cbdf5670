# RESTITCHING
# Once the tree is built, each chain keeps its flops but is reordered along the clock tree,
# depth first. A cluster, the flops that share their last tree stage (a gate clone or a
# leaf buffer), stays together, its flops following one another by location: their clocks
# differ only by the wires from the one driver, and their common clock path runs to that
# driver, so a hop between them meets hold with no buffer whatever the stages above do.
# The clusters under one tree cell come next to one another, so that a hop between
# clusters leaves the shared path as low in the tree as the chain allows: the early and late
# derates of sign-off then act only on the stages below the shared cell. Among the cells
# under one parent, the one whose flops arrive latest on average comes first, so a hop
# passes to a cluster clocked no later than the one it leaves, by the tree stage's arrivals.

proc scan_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            return [list flop $inst]
        }
        if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            return [list end $inst]
        }
        if {[string match BUF* $master] && $depth < 32} {
            set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc scan_trace {chain} {
    set block [flow_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[llength $flops] < 100000} {
        lassign [scan_next $net] kind inst
        if {$kind eq "end"} {
            return $flops
        }
        if {$kind ne "flop"} {
            error "scan: chain $chain breaks after [llength $flops] flops"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    error "scan: chain $chain does not end"
}

proc remove_unloaded_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[flow_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc scan_cluster_driver {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan: [$flop getName] has no clock net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan: the clock net of [$flop getName] has no driver"
    }
    return [[$driver getInst] getName]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_location {inst} {
    lassign [$inst getLocation] x y
    return [list [um $x] [um $y]]
}

# The tree cells above a flop, from its last stage up to the cell that the port drives.
proc scan_clock_path {flop} {
    set path {}
    set iterm [$flop findITerm CLK]
    while {[llength $path] < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan: a clock pin above [$flop getName] has no net"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $path
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "scan: [$inst getName] ($master) drives the clock of [$flop getName]"
        }
        lappend path [$inst getName]
    }
    error "scan: the clock path of [$flop getName] has more than 64 cells"
}

# Orders the flops in depth first along the tree. Each entry of items is a flop, its
# clock path from the root down, and its clock arrival; level is the depth reached.
proc scan_tree_order {items level} {
    set groups [dict create]
    foreach item $items {
        lassign $item flop path arrival
        set key [expr {$level < [llength $path] ? [lindex $path $level] : ""}]
        dict lappend groups $key $item
    }
    # The flops that hang from the cell of the level above: the last stage.
    if {[dict size $groups] == 1 && [dict exists $groups ""]} {
        set members [lmap item $items {lindex $item 0}]
        set ordered {}
        while {[llength $members] > 0} {
            set next ""
            set next_distance 0.0
            foreach flop $members {
                set distance [scan_distance $::scan_here [scan_location $flop]]
                if {$next eq "" || $distance < $next_distance} {
                    set next $flop
                    set next_distance $distance
                }
            }
            lappend ordered $next
            set ::scan_here [scan_location $next]
            set members [lsearch -all -inline -exact -not $members $next]
        }
        incr ::scan_clusters
        return $ordered
    }
    set keyed {}
    dict for {key group} $groups {
        set total 0.0
        foreach item $group {
            set total [expr {$total + [lindex $item 2]}]
        }
        lappend keyed [list [expr {-$total / [llength $group]}] $key $group]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
        set group [lindex $entry 2]
        if {[lindex $entry 1] eq ""} {
            lappend ordered {*}[scan_tree_order $group 1000000]
        } else {
            lappend ordered {*}[scan_tree_order $group [expr {$level + 1}]]
        }
    }
    return $ordered
}

proc scan_restitch {chains} {
    set block [flow_block]
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [scan_trace $chain]
        set first_net [[[lindex $flops 0] findITerm SI] getNet]
        set items {}
        foreach flop $flops {
            lappend items [list $flop [lreverse [scan_clock_path $flop]] \
                [pin_arrival [sta_pin [$flop findITerm CLK]]]]
        }
        set ::scan_here [scan_location [lindex $flops 0]]
        set ::scan_clusters 0
        set ordered [scan_tree_order $items 0]
        set clusters $::scan_clusters
        if {[llength $ordered] != [llength $flops]} {
            error "scan: chain $chain has [llength $flops] flops but [llength $ordered] were ordered"
        }
        foreach flop $flops {
            [$flop findITerm SI] disconnect
        }
        set previous $first_net
        foreach flop $ordered {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_[plain_name [$flop getName]]]
                $output connect $previous
            }
        }
        [[$block findInst scan_out_gate_$chain] findITerm A] connect $previous
        lappend report $chain $clusters
    }
    return [list $report [remove_unloaded_buffers]]
}
