# Variant for runs/clock_tree_probe/probe.tcl.
# Repeaters follow whichever L (horizontal first or vertical first) keeps them nearer their
# points along the branch once they are moved clear of the macros.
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

proc repeat_to {net load x y cx cy count master prefix} {
    set points [branch_points $x $y $cx $cy $count 1]
    if {$count > 0} {
        set other [branch_points $x $y $cx $cy $count 0]
        if {[branch_detour $other] < [branch_detour $points]} {
            set points $other
        }
    }
    set step $count
    foreach point $points {
        lassign $point rx ry
        set repeater [drive_pins $master ${prefix}_r$step clknet_[string range ${prefix}_r$step 7 end] \
            [list $load] $rx $ry]
        set load [$repeater findITerm A]
        incr step -1
    }
    $load connect $net
}
