# The ECO loads the views of the routing stage.
set ::env(FLOW_STAGE) route
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl

# Margins of the repair on extracted parasitics, which match sign-off's within a few
# picoseconds: setup and hold keep 5 ps, slew the same 20% as before routing.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 20

read_db [flow_env FLOW_INPUT_DB]
flow_dont_use
set ::clock_tree_built 1
flow_read_sdc impl
flow_set_rc
set stage_dir [flow_env FLOW_STAGE_DIR]
set block [flow_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer

# EXTRACTED TIMING
# Slack is read from the routed wires, with the kit's extraction rules, from parasitics
# written in a session of their own.
read_spef_all_corners $stage_dir/extracted.spef
proc eco_timing_report {name} {
    flow_report $name {
        report_worst_slack -max
        report_tns
        report_worst_slack -min
        report_check_types -max_slew -max_capacitance -violators
        report_checks -path_delay max -group_path_count 20 -format end -corner slow
        report_checks -path_delay min -group_path_count 20 -format end -corner fast
    }
}
eco_timing_report timing_before
flow_mark "extraction"

# GLOBAL ROUTES
# The guides kept in the routed database miss some pins after detailed routing
# (GRT-0304), and repair on routes restored from them alone stopped with RSZ-0074. A
# global route ahead of the repair's incremental session gives it routes for the nets
# that it changes. The other nets keep their extracted parasitics.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_iterations 50
flow_mark "global route"

# REPAIR
# The nets of every cell that the repair adds, resizes or moves lose their wires and
# are routed again.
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
set before [cell_state]
set groups [dict create]
foreach inst [$block getInsts] {
    dict set groups [$inst getName] [$inst getGroup]
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# LEGALIZATION
# New cells join the lane slice they stand in. Cells that were there before keep their
# group: a routed cell can lie in a gap between slices, and adopting it there would
# leave it outside its region with no room to move.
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
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [cell_touched $before $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# REROUTED NETS
# Detailed routing stopped with DRT-1231 (a pin with no access point) on a net that the
# repair had not touched, beside a new cell. The nets of every cell within a micron of a
# touched one, in its row and the rows next to it, are routed again as well.
proc unroute {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [dbu 1.0]
set touched {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [cell_touched $before $inst]} {
        lappend touched $inst
    }
}
set neighbours [dict create]
foreach inst $touched {
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $rows $y]} continue
        foreach entry [dict get $rows $y] {
            lassign $entry x0 x1 other
            if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                dict set neighbours [$other getName] $other
            }
        }
    }
}
set rerouted 0
foreach inst [dict values $neighbours] {
    incr rerouted [unroute $inst]
}
global_route -end_incremental
flow_mark "repair ([llength $touched] cells touched, [dict size $neighbours] cells near them, $rerouted nets unrouted)"

# DETAILED ROUTE
# If routing of the touched nets still stops on a pin without access, every signal wire
# is taken up and the whole design is routed again on the guides.
if {[catch {detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1} message]} {
    puts "flow: detailed route stopped ($message), every signal net is routed again"
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    puts "flow: $rerouted nets unrouted"
    detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
}
flow_mark "detailed route"
check_antennas -report_file $stage_dir/antenna.rpt
flow_report route {
    report_design_area
    report_cell_usage
}
flow_save $design.odb
