# Probe variant on 62a78c1's flow (runs/clock_tree_equal.rst, probe p4): a tap whose predicted
# arrival is later than its target (a smaller lead) costs three times as much as an earlier one.
proc best_tap {candidates target x y correction repeaters} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        set error [expr {$arrival + [tap_delay $distance $repeaters] + $correction - $target}]
        set cost [expr {($error > 0 ? 3.0 * $error : -$error) + 0.05 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $cx $cy $distance]
        }
    }
    return [lrange $best 1 end]
}
