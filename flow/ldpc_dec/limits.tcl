# LIMIT REPAIR
# A last ECO on the closing round's routed design, for nets that still have a pin over its
# slew or capacitance limit on the extracted wires. repair_design in the eco rounds builds its
# buffer trees from global routes and can give up on a net: in the clean build C15 the first
# two rounds logged "makeBufferedNet failed" for the driver of one broadcast net of 38 loads
# (the shifter's and lanes' gate enables, with two clones that the first round's setup repair
# added), and the closing round found the violation and left it, so that 8 pins read up to
# 1.23 times the 0.32 ns slew limit at SS after routing (runs/frontend_rev2.rst).
#
# Here each such net keeps the cluster of loads nearest its driver, and every other cluster
# (at most limits_cluster loads within limits_diameter um, split as the clock tree splits its
# sinks) gets a buffer of its own at its centroid. Setup is then repaired by sizing only and
# hold as in the eco rounds, and the new and resized cells are legalized with every other cell
# locked. The changed nets are routed by flow/ldpc_dec/eco_route.tcl.
#
# Before that, the clock skew is trimmed (trim_clock_skew below): the clean build C15 and C16,
# which continues it, read 62.1 ps of register skew at SS against the plan's 60 ps. The eco
# rounds' balance had stepped the cells above the earliest registers down to the smallest
# master of their family, so it could slow them no further, and the closing round and this
# stage move the tree's loads after the last balance (runs/frontend_rev2.rst).
#
# A design with no pin over a limit and no register to trim passes through unchanged, and the
# stage says so; one whose only change is the trim's in-place swaps is saved without routing.
set ::env(FLOW_STAGE) route
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/clock_tree.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

set limits_cluster 12
set limits_diameter 30.0
set limits_buffer BUFx8_ASAP7_75t_L
# The same margins as the eco rounds (flow/ldpc_dec/eco.tcl).
set limits_setup_margin 50
set limits_hold_margin 10
# The trim aims 5 ps inside the plan's skew limit: it reads the stage's multi-corner
# extraction, and sign-off's clock check and make check-clocks extract again, one corner at a
# time. The swapped cells keep the eco rounds' 5 ps of slew margin under the tree's limit.
set limits_skew_margin 5.0
set limits_trim_slew [expr {$cts_balance_slew - 5.0}]
set limits_trim_passes 4
set limits_trim_levels 3

read_db [flow_env FLOW_INPUT_DB]
flow_dont_use
set ::clock_tree_built 1
flow_read_sdc impl
flow_set_rc
set stage_dir [flow_env FLOW_STAGE_DIR]
set block [flow_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer
read_spef_all_corners $stage_dir/extracted.spef
flow_read_sdc impl
read_spef_all_corners $stage_dir/extracted.spef

# SKEW TRIM
# After the last balance, the closing round's repair still moves the tree's loads, and the
# balance steps a cell down only within its family of sizes. A register whose arrival lies
# more than `target` ps before the tree's latest is slowed here by swapping the tree cell
# above it to its RVT twin, which has the same footprint and pins, so no wire changes. The cell tried first is the register's own driver; where that is already RVT (the
# gates are) or has no twin, its parent, up to `levels` cells above the register. A swap stays
# only if the latest register under the cell stays at or before the tree's latest and the slew
# at every pin that it drives stays within slew_limit. A cell with an SRAM tap below it keeps
# its master: the SRAMs' leads at FF already lie at the low edge of their window, and a later
# SRAM would lower them further. Returns {passes swaps earliest latest}.
proc trim_clock_skew {port target slew_limit passes levels} {
    set db [ord::get_db]
    lassign [clock_tree_cells $port] order children below tap_drivers
    set parent [dict create]
    dict for {up kids} $children {
        foreach kid $kids {
            if {$up ne ""} {
                dict set parent $kid $up
            }
        }
    }
    # Cells with an SRAM tap below them, from the tap drivers upwards.
    set tapped [dict create]
    foreach inst [dict keys $tap_drivers] {
        while {$inst ne "" && ![dict exists $tapped $inst]} {
            dict set tapped $inst 1
            set inst [expr {[dict exists $parent $inst] ? [dict get $parent $inst] : ""}]
        }
    }
    # Registers that hang directly from each cell.
    set direct [dict create]
    foreach inst $order {
        set own [dict get $below $inst]
        if {[dict exists $children $inst]} {
            set under [dict create]
            foreach kid [dict get $children $inst] {
                foreach pin [dict get $below $kid] {
                    dict set under $pin 1
                }
            }
            set own [lmap pin $own {expr {[dict exists $under $pin] ? [continue] : $pin}}]
        }
        if {[llength $own]} {
            dict set direct $inst $own
        }
    }
    set all_pins {}
    dict for {inst pins} $direct {
        lappend all_pins {*}$pins
    }
    set swaps 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set latest -1e9
        set earliest 1e9
        foreach pin $all_pins {
            set value [pin_arrival $pin]
            set latest [expr {max($latest, $value)}]
            set earliest [expr {min($earliest, $value)}]
        }
        set threshold [expr {$latest - $target}]
        # Drivers of early registers, earliest first.
        set early {}
        dict for {inst pins} $direct {
            set first 1e9
            foreach pin $pins {
                set first [expr {min($first, [pin_arrival $pin])}]
            }
            if {$first < $threshold} {
                lappend early [list $inst $first]
            }
        }
        puts [format "clock skew trim: %s pass %d, earliest %.1f ps, latest %.1f ps, %d drivers of registers before %.1f ps" \
            $port $pass $earliest $latest [llength $early] $threshold]
        if {[llength $early] == 0} break
        set done [dict create]
        set changed 0
        foreach row [lsort -real -index 1 $early] {
            set cell [lindex $row 0]
            for {set level 0} {$level < $levels && $cell ne ""} {incr level} {
                if {[dict exists $done $cell]} break
                dict set done $cell 1
                set master [[$cell getMaster] getName]
                set twin [regsub {_75t_L$} $master {_75t_R}]
                if {$twin ne $master && ![dict exists $tapped $cell] && [$db findMaster $twin] ne "NULL"} {
                    resize_tree_cell $cell $twin
                    if {[latest_of [dict get $below $cell]] <= $latest && [driven_slew $cell] <= $slew_limit} {
                        puts [format "clock skew trim: %s %s -> %s" [$cell getName] $master $twin]
                        incr swaps
                        incr changed
                        break
                    }
                    resize_tree_cell $cell $master
                }
                set cell [expr {[dict exists $parent $cell] ? [dict get $parent $cell] : ""}]
            }
        }
        if {$changed == 0} break
    }
    set latest -1e9
    set earliest 1e9
    foreach pin $all_pins {
        set value [pin_arrival $pin]
        set latest [expr {max($latest, $value)}]
        set earliest [expr {min($earliest, $value)}]
    }
    puts [format "clock skew trim: %s after %d passes and %d swaps: earliest %.1f ps, latest %.1f ps" \
        $port [expr {$pass + 1}] $swaps $earliest $latest]
    return [list [expr {$pass + 1}] $swaps $earliest $latest]
}

set ::clock_tree_extracted 1
lassign [trim_clock_skew clk [expr {1000.0 * $clock_skew_max_ns - $limits_skew_margin}] $limits_trim_slew \
    $limits_trim_passes $limits_trim_levels] trim_passes trim_swaps trim_earliest trim_latest
set ::clock_tree_extracted 0
flow_mark [format "clock skew trim (%d swaps, %.1f ps from the earliest to the latest register)" \
    $trim_swaps [expr {$trim_latest - $trim_earliest}]]

# Every pin over its slew or capacitance limit at a corner of the stage, as
# {pin kind value limit corner}.
proc limit_violations {} {
    set rows {}
    foreach corner [dict get $::stage_corners route] {
        set text [capture {report_check_types -max_slew -max_capacitance -violators -corner $corner}]
        set kind ""
        foreach line [split $text \n] {
            if {[regexp {^max slew} $line]} {
                set kind slew
            } elseif {[regexp {^max capacitance} $line]} {
                set kind capacitance
            }
            if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
                if {$kind eq ""} {
                    error "limits: violation row before its heading: $line"
                }
                lappend rows [list $pin $kind $value $limit $corner]
            } elseif {[regexp {VIOLATED} $line]} {
                error "limits: unparsed violation row: $line"
            }
        }
    }
    return $rows
}
proc limit_report {name rows} {
    set channel [open [file join $::stage_dir $name] w]
    puts $channel "pin kind value limit corner"
    foreach row $rows {
        puts $channel $row
    }
    close $channel
}

set violations [limit_violations]
limit_report violations_before.txt $violations
# The net of each pin: an input pin belongs to the net it loads, an output to the net it drives.
set nets {}
foreach row $violations {
    set pin [lindex $row 0]
    set slash [string last / $pin]
    # The database keeps the brackets of a flattened name escaped.
    set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "limits: pin $pin is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "limits: pin $pin has no net"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
        error "limits: pin $pin is on clock net [$net getName]; the clock tree is the eco rounds' to balance"
    }
    lappend nets [$net getName]
}
set nets [lsort -unique $nets]
puts "limits: [llength $violations] pins over a limit on [llength $nets] nets: $nets"

if {[llength $nets] == 0 && $trim_swaps == 0} {
    block_property eco_changed_nets {}
    flow_save eco_placed.odb
    set channel [open $stage_dir/no_route w]
    puts $channel "no pin over a slew or capacitance limit and no register to trim"
    close $channel
    puts "limits: no pin over a limit and no register to trim, the design passes through unchanged"
    exit 0
}
file delete $stage_dir/no_route

# GLOBAL ROUTES, as in the eco rounds
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_iterations 50
flow_mark "global route"

proc cell_state {} {
    set state [dict create]
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc cell_touched {before inst} {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    return [expr {![dict exists $before $name] || [dict get $before $name] ne $now}]
}
proc net_state {} {
    set state [dict create]
    foreach net [[flow_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}
set before [cell_state]
set nets_before [net_state]
set groups [dict create]
foreach inst [$block getInsts] {
    dict set groups [$inst getName] [$inst getGroup]
}
global_route -start_incremental

# SPLIT
set buffer_master [[ord::get_db] findMaster $limits_buffer]
if {$buffer_master eq "NULL"} {
    error "limits: no master $limits_buffer"
}
set added 0
foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        error "limits: net $name has no cell driver or has a port; not split"
    }
    lassign [iterm_center $driver] dx dy
    set clusters [split_items [items_of [net_loads $net]] $limits_cluster $limits_diameter]
    # The cluster with the load nearest the driver stays on it.
    set nearest -1
    set best 1e18
    set index 0
    foreach cluster $clusters {
        foreach item $cluster {
            set distance [expr {abs([lindex $item 1] - $dx) + abs([lindex $item 2] - $dy)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        incr index
    }
    set index 0
    foreach cluster $clusters {
        if {$index != $nearest} {
            lassign [group_centroid $cluster] cx cy
            set buffer_name "limits_buf_${added}"
            set new_net_name "limits_net_${added}"
            set inst [odb::dbInst_create $block $buffer_master $buffer_name]
            set new_net [odb::dbNet_create $block $new_net_name]
            foreach item $cluster {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $new_net
            }
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $new_net
            place_at $inst $cx $cy
            puts [format "limits: %s drives %d loads of %s at (%.1f, %.1f), %.1f um from the driver" \
                $buffer_name [llength $cluster] $name $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
            incr added
        }
        incr index
    }
    puts "limits: net $name, [llength $clusters] clusters, [expr {[llength $clusters] - 1}] buffered"
}
global_connect
flow_mark "split ($added buffers)"

# REPAIR, as in the closing eco round
if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $limits_setup_margin -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal} message]} {
    puts "flow: setup repair by sizing stopped ($message); no setup repair in this stage"
}
if {[catch {repair_timing -hold -hold_margin $limits_hold_margin} message]} {
    puts "flow: hold repair stopped ($message); no further hold repair in this stage"
}

# LEGALIZATION, as in the eco rounds
slice_adopt
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $groups $name]} continue
    set old [dict get $groups $name]
    set now [$inst getGroup]
    if {$now eq $old} continue
    $now removeInst $inst
    if {$old ne "NULL"} {
        $old addInst $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [cell_touched $before $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[catch {detailed_placement -max_displacement {60 20}} message]} {
    puts "flow: limits legalization failed ($message), changed cells leave their slices"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![cell_touched $before $inst] || [is_register $inst]} continue
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
    }
    detailed_placement -max_displacement {150 60}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGED NETS
set touched 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [cell_touched $before $inst]} {
        incr touched
    }
}
set changed {}
dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend changed $name
    }
}
block_property eco_changed_nets $changed
global_route -end_incremental
# With no cell moved or added and no net changed, the trim's swaps keep every wire, and the
# design is saved without routing (the make rule copies it on).
if {$touched == 0 && [llength $changed] == 0} {
    set channel [open $stage_dir/no_route w]
    puts $channel "$trim_swaps clock tree cells swapped in place and no net changed"
    close $channel
}
flow_mark "repair ($touched cells touched, [llength $changed] nets changed)"

# On the repair's estimates for the changed nets; the next stage reads the routed result.
limit_report violations_repaired.txt [limit_violations]
flow_report timing_repaired {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
flow_save eco_placed.odb
