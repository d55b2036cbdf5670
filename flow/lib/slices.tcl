# LANE MEMBERSHIP
proc lane_of_name {name} {
    if {[regexp {(?:^|\.)g_lane\[([0-9]+)\]\.} [plain_name $name] -> lane]} {
        return $lane
    }
    return -1
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_movable_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}
                  && ![$inst isFixed]}]
}

# A register belongs to the lane in its name. A gate belongs to lane t when everything
# it drives, through other gates, ends at lane t's registers; shifter muxes and the
# lane's own datapath qualify, broadcast control does not.
proc lane_of_fanout {inst} {
    set key [$inst getName]
    if {[info exists ::lane_label($key)]} {
        return $::lane_label($key)
    }
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
        return [set ::lane_label($key) -1]
    }
    if {[is_register $inst]} {
        return [set ::lane_label($key) [lane_of_name $key]]
    }
    set ::lane_label($key) -1
    set label ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return -1
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set lane [lane_of_fanout [$load getInst]]
            if {$lane < 0 || ($label ne "" && $label != $lane)} {
                return -1
            }
            set label $lane
        }
    }
    if {$label eq ""} {
        set label -1
    }
    return [set ::lane_label($key) $label]
}

proc lane_members {} {
    array unset ::lane_label
    set members [dict create]
    foreach inst [[flow_block] getInsts] {
        if {![is_movable_cell $inst]} continue
        set lane [lane_of_fanout $inst]
        if {$lane >= 0} {
            dict lappend members $lane $inst
        }
    }
    return $members
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# BANDS
# The band geometry is kept in the database, so checks on any later stage read the
# same intent that the floorplan used.
proc slice_store {lanes x0 y0 x1 height} {
    block_property slice_bands [list $lanes $x0 $y0 $x1 $height]
}

proc slice_bands {} {
    lassign [block_property slice_bands] lanes x0 y0 x1 height
    set bands {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set bottom [expr {$y0 + $lane * $height}]
        lappend bands $lane [list $x0 $bottom $x1 [expr {$bottom + $height}]]
    }
    return $bands
}

proc slice_create_regions {} {
    set block [flow_block]
    foreach {lane box} [slice_bands] {
        set region [odb::dbRegion_create $block lane_band_$lane]
        $region setRegionType EXCLUSIVE
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        odb::dbGroup_create $region lane_$lane
    }
}

# The placer has no use for plain fences, so lane registers are moved into their bands
# after a first placement and held there while a second pass places the rest. In its
# band each register takes the free spot nearest to where the first pass put it, and
# reserves spacing times its width, so the held registers neither overlap nor pack
# denser than the second pass can fill around them.
proc free_spot {taken x width left right} {
    set best ""
    set from $left
    foreach interval [concat $taken [list [list $right $right]]] {
        lassign $interval start end
        if {$start - $from >= $width} {
            set spot [expr {min(max($x, $from), $start - $width)}]
            if {$best eq "" || abs($spot - $x) < abs($best - $x)} {
                set best $spot
            }
        }
        set from [expr {max($from, $end)}]
    }
    return $best
}

proc slice_pull {spacing} {
    set bands [slice_bands]
    set site [[lindex [[flow_block] getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    foreach inst [[flow_block] getInsts] {
        if {![is_register $inst]} continue
        set lane [lane_of_name [$inst getName]]
        if {$lane < 0} continue
        lassign [$inst getLocation] x y
        dict lappend wanted $lane [list $x $y $inst]
    }
    set moved 0
    set distance 0.0
    dict for {lane registers} $wanted {
        lassign [dict get $bands $lane] x0 y0 x1 y1
        set left [dbu $x0]
        set right [dbu $x1]
        set bottom [dbu $y0]
        set rows [expr {int(round(([dbu $y1] - $bottom) / double($row_height)))}]
        set taken [lrepeat $rows {}]
        foreach item [lsort -integer -index 0 $registers] {
            lassign $item x y inst
            set width [[$inst getMaster] getWidth]
            set grid_x [expr {$left + round(($x - $left) / double($site_width)) * $site_width}]
            set best ""
            set reserved [expr {$site_width * int(ceil($spacing * $width / double($site_width)))}]
            for {set row 0} {$row < $rows} {incr row} {
                set spot [free_spot [lindex $taken $row] $grid_x $reserved $left $right]
                if {$spot eq ""} continue
                set row_y [expr {$bottom + $row * $row_height}]
                set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $spot $row_y]
                }
            }
            if {$best eq ""} {
                error "slices: band $lane has no room for [plain_name [$inst getName]]"
            }
            lassign $best cost row spot row_y
            lset taken $row [lsort -integer -index 0 [concat [lindex $taken $row] [list [list $spot [expr {$spot + $reserved}]]]]]
            $inst setLocation $spot $row_y
            $inst setPlacementStatus FIRM
            set distance [expr {$distance + [um $cost]}]
            incr moved
        }
    }
    return [list $moved [expr {$moved ? $distance / $moved : 0.0}]]
}

proc slice_release {} {
    foreach inst [[flow_block] getInsts] {
        if {[is_register $inst] && [lane_of_name [$inst getName]] >= 0} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Lane registers join their own band's group, and every other cell that lies in a band
# joins that band's group, so legalization keeps both there. Run before each
# legalization, because cells added by repair join no group.
proc slice_adopt {} {
    set block [flow_block]
    set adopted 0
    foreach {lane box} [slice_bands] {
        set group($lane) [$block findGroup lane_$lane]
    }
    lassign [block_property slice_bands] lanes x0 y0 x1 height
    foreach inst [$block getInsts] {
        if {![is_movable_cell $inst]} continue
        set lane [expr {[is_register $inst] ? [lane_of_name [$inst getName]] : -1}]
        set current [$inst getGroup]
        if {$lane < 0} {
            lassign [$inst getLocation] x y
            set x [um $x]
            set y [um $y]
            set lane [expr {$y < $y0 ? -1 : int(floor(($y - $y0) / $height))}]
            if {$x < $x0 || $x >= $x1 || $lane < 0 || $lane >= $lanes} {
                # A cell that the clock tree moved out of the bands leaves its band, or the
                # legalizer would take it back into the band's region (C14's front-end gate).
                if {$current ne "NULL" && [string match lane_* [$current getName]]} {
                    $current removeInst $inst
                }
                continue
            }
        }
        if {$current eq $group($lane)} continue
        if {$current ne "NULL"} {
            $current removeInst $inst
        }
        $group($lane) addInst $inst
        incr adopted
    }
    return $adopted
}
