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
set unrouted 0
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "flow: net $name is not in the placed database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
flow_mark "$unrouted nets unrouted"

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
route_drc_check $stage_dir/eco_drc.rpt [detailed_route_num_drvs]

check_antennas -report_file $stage_dir/antenna.rpt
flow_report route {
    report_design_area
    report_cell_usage
}
flow_save $design.odb
