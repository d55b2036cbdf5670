# Variant for runs/clock_tree_equal/probe.tcl: after the flow's tree and balance, the cells on
# the latest register's path step up one master at a time, bottom first, while the tree's
# latest register comes earlier (by more than 0.5 ps a step), then the balance runs once more.
# Not in the flow; written to see what sizing the latest paths up would gain.
proc tree_parents {children} {
    set parent [dict create]
    dict for {p kids} $children {
        foreach k $kids { dict set parent $k $p }
    }
    return $parent
}

proc latest_register {pins} {
    set best ""
    set late -1e9
    foreach pin $pins {
        set value [pin_arrival $pin]
        if {$value > $late} { set late $value; set best $pin }
    }
    return [list $best $late]
}

proc speed_up_clock_tree {port families rounds} {
    lassign [clock_tree_cells $port] order children below
    set parent [tree_parents $children]
    set root_pins [dict get $below [lindex $order 0]]
    set steps 0
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [latest_register $root_pins] pin late
        set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        set path {}
        while {$inst ne ""} {
            lappend path $inst
            set inst [expr {[dict exists $parent $inst] ? [dict get $parent $inst] : ""}]
        }
        set improved 0
        foreach inst $path {
            set name [[$inst getMaster] getName]
            set family {}
            foreach candidate $families {
                if {[lsearch -exact $candidate $name] >= 0} { set family $candidate }
            }
            set index [lsearch -exact $family $name]
            if {$index < 0 || $index == [llength $family] - 1} continue
            resize_tree_cell $inst [lindex $family [expr {$index + 1}]]
            lassign [latest_register $root_pins] - trial
            if {$trial < $late - 0.5} {
                set improved 1
                incr steps
                break
            }
            resize_tree_cell $inst $name
        }
        if {!$improved} break
    }
    lassign [latest_register $root_pins] - late
    puts [format "clock tree speed-up: %s %d rounds, %d steps up, latest %.1f ps" $port [expr {$round + 1}] $steps $late]
    return $steps
}

rename build_clock_trees flow_build_clock_trees
proc build_clock_trees {} {
    set line [flow_build_clock_trees]
    set ups [speed_up_clock_tree clk $::cts_balance_masters 60]
    set again [balance_clock_tree clk $::cts_balance_masters $::cts_balance_tolerance $::cts_balance_slew \
        $::cts_balance_passes]
    return "$line; speed-up steps $ups, balance again $again"
}
