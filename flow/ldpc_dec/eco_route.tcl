set ::env(FLOW_STAGE) route
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/eco_drc.tcl

set stage_dir [flow_env FLOW_STAGE_DIR]
read_db $stage_dir/eco_placed.odb
set block [flow_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer

# REROUTED NETS
# The nets that the repair changed, and the nets of pins that an earlier run of this
# session found without an access point (DRT-1231).
set reroute_list $stage_dir/reroute_nets.txt
set nets [block_property eco_changed_nets]
if {[file exists $reroute_list]} {
    set channel [open $reroute_list]
    lappend nets {*}[split [string trim [read $channel]] \n]
    close $channel
}

# STRANDED PINS
# Old wires can end on a pin exactly on a gcell line, where routing windows have their
# edges. If every access point of the pin lies on one side of that line, a window on the
# other side holds the wire end but no access point, and the router stops with DRT-1231.
# The nets of these pins are rerouted too. odb gives Tcl only the preferred access points
# that the route stage saved, so they stand in for the pin's full set, which can only add
# nets.
proc wire_ends {wire} {
    set decoder $::wire_decoder
    $decoder begin $wire
    set ends {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend ends [list {*}[$decoder getPoint] [[$decoder getLayer] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign [$decoder getPoint] x y
            lappend ends [list $x $y [[$via getBottomLayer] getName]] [list $x $y [[$via getTopLayer] getName]]
        }
    }
    return [lsort -unique $ends]
}

set wire_decoder [odb::dbWireDecoder]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
    error "flow: the placed database has no gcell grid"
}
set grids [list [$gcells getGridX] [$gcells getGridY]]
set stranded_report [open $stage_dir/stranded_pins.txt w]
set stranded 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set ends [wire_ends [$net getWire]]
    foreach iterm [$net getITerms] {
        set touched {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set layer [$layer getName]
            foreach end $ends {
                lassign $end x y end_layer
                if {$end_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
                    && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                    lappend touched [list $x $y]
                }
            }
        }
        if {$touched eq ""} {
            continue
        }

        lassign [[$iterm getInst] getOrigin] origin_x origin_y
        set points {}
        foreach point [$iterm getPrefAccessPoints] {
            lassign [$point getPoint] x y
            lappend points [list [expr {$x + $origin_x}] [expr {$y + $origin_y}]]
        }
        set one_sided 0
        foreach end [lsort -unique $touched] {
            foreach axis {0 1} {
                set value [lindex $end $axis]
                if {[lsearch -sorted -integer [lindex $grids $axis] $value] < 0} {
                    continue
                }
                set below 0
                set above 0
                foreach point $points {
                    set below [expr {$below || [lindex $point $axis] <= $value}]
                    set above [expr {$above || [lindex $point $axis] >= $value}]
                }
                set one_sided [expr {$one_sided || !($below && $above)}]
            }
        }
        if {$one_sided} {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            puts $stranded_report "[$net getName] $pin ends [lsort -unique $touched] access $points"
            lappend nets [$net getName]
            incr stranded
        }
    }
}
close $stranded_report
flow_mark "$stranded stranded pins found"

# FULL REROUTE
# FLOW_ECO_REROUTE=signal is the fallback when pin access keeps stopping the router. Every
# signal net loses its wire and is routed again from the global-route guides in the
# database. Clock nets and the power grid keep their wires.
set reroute [flow_env FLOW_ECO_REROUTE changed]
if {$reroute eq "signal"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            lappend nets [$net getName]
        }
    }
} elseif {$reroute ne "changed"} {
    error "flow: FLOW_ECO_REROUTE is $reroute, not changed or signal"
}

# UNROUTE
set nets [lsort -unique $nets]
set unrouted 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "flow: net $name is not in the placed database"
    }
    if {[$net getWire] ne "NULL"} {
        if {[llength [$net getGuides]] == 0} {
            error "flow: net $name has no global-route guides to route from"
        }
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
flow_mark "$unrouted nets unrouted ($reroute, [llength $nets] listed)"

# DETAILED ROUTE
# A pin without an access point stops the router. Its net is added to the list and the
# stage ends with code 3, so make runs this session again from the placed database. A
# second routing in the same session after such a stop did not converge.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin]} {
        error $message
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "flow: pin $pin from DRT-1231 is not in the database"
    }
    set name [[$iterm getNet] getName]
    if {[lsearch -exact $nets $name] >= 0} {
        error "flow: pin $pin has no access point although its net $name was rerouted"
    }
    set channel [open $reroute_list a]
    puts $channel $name
    close $channel
    puts "flow: pin $pin has no access point, net $name is rerouted in the next run"
    exit 3
}
flow_mark "detailed route"
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
close $channel
puts "flow: peak memory [format %.1f [expr {$peak / 1048576.0}]] GB"
route_drc_check $stage_dir/eco_drc.rpt [detailed_route_num_drvs]

check_antennas -report_file $stage_dir/antenna.rpt
flow_report route {
    report_design_area
    report_cell_usage
}
flow_save $design.odb
