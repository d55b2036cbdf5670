source [file dirname [info script]]/check_common.tcl
set block [require_block check_slvt]

set limit 0.28
set cells [std_cells]
set total [llength $cells]
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
if {$total == 0} {
    fail "no standard cells"
} elseif {$slvt > $limit * $total} {
    fail [format "SLVT share %.1f%% is above %.0f%%" [expr {100.0 * $slvt / $total}] [expr {100 * $limit}]]
}
finish check_slvt [format "%d of %d cells are SLVT (%.1f%%)" $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0}]]
