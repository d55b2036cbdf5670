source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl

# NETLIST
read_verilog [flow_env FLOW_NETLIST]
link_design $design
flow_dont_use
flow_read_sdc impl
set block [flow_block]

# MACROS BY STORE
proc macros_of {master count} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [plain_name [$inst getName]] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count $master, found [llength $found]"
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}
set messages [macros_of fakeram7_2048x39 5]
set posteriors [macros_of fakeram7_64x256 2]
set degree_one [macros_of fakeram7_256x256 2]

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size [lindex $messages 0]] message_w message_h
lassign [master_size [lindex $posteriors 0]] posterior_w posterior_h
lassign [master_size [lindex $degree_one 0]] degree_w degree_h

# AREA
set macro_area 0.0
set cell_area 0.0
set flop_area 0.0
foreach inst [$block getInsts] {
    set area [inst_area $inst]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[is_register $inst]} {
            set flop_area [expr {$flop_area + $area}]
        }
    }
}
set members [lane_members]
set lane_area 0.0
dict for {lane insts} $members {
    foreach inst $insts {
        set grown [expr {[is_register $inst] ? 1.0 + $scan_growth : 1.0}]
        set lane_area [expr {$lane_area + $grown * [inst_area $inst]}]
    }
}
set cell_total [expr {$cell_area + $scan_growth * $flop_area}]
set tap_share [expr {0.108 / (2.0 * $tap_distance)}]

# OUTLINE
# The core is an L: a box of aspect 1.3 without its north-east quarter. Its height follows
# from the utilization target, or from core_height where the configuration fixes it, and
# grows only if the west arm or the south arm cannot hold its macros, channels and lane
# block. A fixed height never grows.
set row $kit_row_height
set site $kit_site_width
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
set l_area [expr {($macro_area + $cell_total) / ($core_utilization - $tap_share)}]
set height [expr {sqrt($l_area / (0.75 * $die_aspect))}]
set height [expr {2 * $row * ceil($height / (2 * $row))}]
set fixed_height [info exists core_height]
if {$fixed_height} {
    set height $core_height
}

set mux_channel 10.0
set pack_channel 14.0
set lane_density 0.55
set front_end_min 10.0
set control_min 20.0
set message_pitch [snap_up [expr {$message_w + $macro_gap}] $site]
set message_arm [expr {4 * $message_pitch + $message_w}]
set south_macros [expr {$posterior_w + $macro_gap + 2 * $degree_w + $pack_channel + $mux_channel}]
while 1 {
    set width [snap_up [expr {$die_aspect * $height}] [expr {2 * $site}]]
    set notch_rows [expr {round($height / $row / 2)}]
    set stack [expr {$notch_rows * $row}]
    set lane_need [expr {$lane_area / ($stack * $lane_density)}]
    set lane_room [expr {$width - $message_arm - $macro_halo - $south_macros}]
    if {$height >= $message_h + $macro_halo + $front_end_min
        && $width / 2 >= $message_arm + $macro_halo + $control_min
        && $lane_room >= $lane_need} {
        break
    }
    if {$fixed_height} {
        error "floorplan: the fixed core height of $core_height um cannot hold the macros, channels and lane block"
    }
    set height [expr {$height + 2 * $row}]
}

set margin $core_margin
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set notch_x [expr {$margin + $width / 2}]
set notch_y [expr {$margin + $stack}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
set die_notch_x [expr {$notch_x + $margin}]
set die_notch_y [expr {$notch_y + $margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_x1 0 $die_x1 $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_y1 0 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
# Messages in the west arm, flush with the west and south edges, pins facing east.
# Posterior banks then the degree-one pair in the south arm: the banks face west to the
# lane block, and the two degree-one halves face each other across the packer's channel.
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
set index 0
foreach inst $messages {
    put_macro $inst [expr {$core_x0 + $index * $message_pitch}] $core_y0 MY
    incr index
}
set message_east [expr {$core_x0 + $message_arm}]

set degree_x1 [snap_down [expr {$core_x1 - $degree_w}] $site]
set degree_x0 [snap_down [expr {$degree_x1 - $pack_channel - $degree_w}] $site]
put_macro [lindex $degree_one 0] $degree_x0 $core_y0 MY
put_macro [lindex $degree_one 1] $degree_x1 $core_y0 R0

set posterior_x [snap_down [expr {$degree_x0 - $macro_gap - $posterior_w}] $site]
set posterior_pitch [snap_up [expr {$posterior_h + $macro_gap}] 0.048]
put_macro [lindex $posteriors 0] $posterior_x $core_y0 R0
put_macro [lindex $posteriors 1] $posterior_x [expr {$core_y0 + $posterior_pitch}] R0

# LANE BANDS
set lane_x0 [snap_up [expr {$message_east + $macro_halo}] $site]
set lane_x1 [snap_down [expr {$posterior_x - $mux_channel}] $site]
set band_rows [expr {int(floor($notch_rows / double($lanes)))}]
set band_height [expr {$band_rows * $row}]
slice_store $lanes $lane_x0 $core_y0 $lane_x1 $band_height

# NOTCH
# The die is an L, so no rows or pins exist there; obstructions on every layer keep the
# router and the grid out as well.
set notch_box [list [dbu $die_notch_x] [dbu $die_notch_y] [dbu $die_x1] [dbu $die_y1]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch_box
}
odb::dbBlockage_create $block {*}$notch_box

block_property outline [list $die_x1 $die_y1 $die_notch_x $die_notch_y $core_x0 $core_y0 $core_x1 $core_y1 $notch_x $notch_y]

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $::env(FLOW_ROOT)/flow/ldpc_dec/pins.tcl

# POWER GRID
source $::env(FLOW_ROOT)/flow/ldpc_dec/pdn.tcl

# SCAN REPLACEMENT
lassign [scan_swap $scan_exclude] swapped kept

# REPORTS
set units [dict create]
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        dict incr units [unit_of [$inst getName]]
    }
}
set sizes [list \
    "macro area          [format %.0f $macro_area] um2" \
    "cell area           [format %.0f $cell_area] um2 (flops [format %.0f $flop_area])" \
    "cell area with scan [format %.0f $cell_total] um2" \
    "lane cells          [format %.0f $lane_area] um2 in [dict size $members] lanes" \
    "L core target       [format %.0f $l_area] um2 at $core_utilization" \
    "core box            [format %.3f $width] x [format %.3f $height] um" \
    "L core              [format %.0f [expr {0.75 * $width * $height}]] um2" \
    "die box             [format %.3f $die_x1] x [format %.3f $die_y1] um, notch from ([format %.3f $die_notch_x], [format %.3f $die_notch_y])" \
    "lane block          x [format %.3f $lane_x0] to [format %.3f $lane_x1] ([format %.1f [expr {$lane_x1 - $lane_x0}]] um, needs [format %.1f $lane_need])" \
    "lane bands          $lanes of $band_rows rows ([format %.2f $band_height] um)" \
    "scan flops          $swapped, kept out [llength $kept]" \
]
flow_report floorplan {
    puts [join $sizes \n]
    puts "kept out of scan: [join $kept {, }]"
    puts "\nregisters by unit"
    dict for {unit count} $units {
        puts [format "  %-28s %6d" $unit $count]
    }
    report_design_area
}
flow_save $design.odb
