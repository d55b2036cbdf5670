source [file dirname [info script]]/check_common.tcl
set block [require_block check_slices]

if {[catch {slice_bands} bands]} {
    puts "check_slices: FAILED, $bands"
    exit 1
}
set lanes [lindex [block_property slice_bands] 0]
set counts [dict create]
set checked 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set lane [lane_of_name [$inst getName]]
    if {$lane < 0} continue
    set name [plain_name [$inst getName]]
    incr checked
    dict incr counts $lane
    if {$lane >= $lanes} {
        fail "$name: lane $lane has no band (LANES = $lanes)"
        continue
    }
    if {![$inst isPlaced]} {
        fail "$name: not placed"
        continue
    }
    lassign [dict get $bands $lane] x0 y0 x1 y1
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set bottom [um [$box yMin]]
    set right [um [$box xMax]]
    set top [um [$box yMax]]
    set slack 0.0005
    if {$left < $x0 - $slack || $right > $x1 + $slack || $bottom < $y0 - $slack || $top > $y1 + $slack} {
        fail [format "%s: at (%.3f %.3f)-(%.3f %.3f), band %d is (%.3f %.3f)-(%.3f %.3f)" \
            $name $left $bottom $right $top $lane $x0 $y0 $x1 $y1]
    }
}
if {$checked == 0} {
    fail "no register with g_lane\[t\]. in its name"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $counts $lane]} {
        fail "lane $lane has no register"
    }
}
finish check_slices "$checked lane registers in $lanes bands"
