source [file dirname [info script]]/check_common.tcl
set block [require_block flow_picture]

# Plain text for flow_picture.py: outline, macros with their pin edge, bands, cells, pins.
lassign [block_property outline] die_x1 die_y1 die_notch_x die_notch_y
puts "outline $die_x1 $die_y1 $die_notch_x $die_notch_y"
foreach {lane box} [slice_bands] {
    puts "band $lane $box"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set xy [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$master isBlock]} {
        puts "macro [plain_name [$inst getName]] [$inst getOrient] $xy"
    } elseif {[$inst isPlaced]} {
        set kind cell
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set kind tap
        } elseif {[is_register $inst]} {
            set kind register
        }
        set lane [expr {$kind eq "register" ? [lane_of_name [$inst getName]] : -1}]
        puts "$kind $lane $xy"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts "pin [plain_name [$bterm getName]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}
