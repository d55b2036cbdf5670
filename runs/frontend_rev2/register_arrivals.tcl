# Register clock arrivals of clk on a routed database at one corner, as make check-clocks
# measures them (late rising-edge arrivals with the SDC's derates, on a fresh extraction), each
# with the chain of tree cells above it; and the slews and arrivals at the loads of one tree
# cell's net. Written for the skew and slew traces of runs/frontend_rev2.rst.
#
#   CHECK_DB=build/flow/final/ldpc_dec.odb CHECK_CORNER=slow ARRIVALS_OUT=arrivals.tsv \
#   ARRIVALS_CELL=clkbuf_clk_H3_59_3 openroad -no_init -no_splash -exit runs/frontend_rev2/register_arrivals.tcl
#
# ARRIVALS_OUT gets one row per register, earliest first: arrival in ps, clock pin, and the
# tree cells from the register's driver up to the port as name:master.
source [file dirname [info script]]/../../scripts/check_common.tcl
source $root/flow/ldpc_dec/config.tcl
source $root/flow/ldpc_dec/backend.tcl
source $root/flow/lib/clocks.tcl
source $root/flow/lib/clock_tree.tcl
suppress_message STA 1212

set corner [flow_env CHECK_CORNER slow]
set out [flow_env ARRIVALS_OUT]
set cell_name [flow_env ARRIVALS_CELL ""]
if {![dict exists {slow SS fast FF typical TT} $corner]} {
    error "register_arrivals: unknown corner $corner"
}
foreach lib [kit_cell_libs [dict get {slow SS fast FF typical TT} $corner] {L R SL}] {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty $kit_dir/lib/NLDM/$master.lib
}
set block [require_block register_arrivals]
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $root/constraints/ldpc_dec.sdc
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file rootname $out].spef
write_spef $spef
read_spef $spef
file delete $spef

lassign [clock_tree_cells clk] order children below tap_drivers
set parent [dict create]
dict for {up kids} $children {
    foreach kid $kids {
        if {$up ne ""} {
            dict set parent $kid $up
        }
    }
}
set rows {}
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
    set chain {}
    for {set cell $inst} {$cell ne ""} {set cell [expr {[dict exists $parent $cell] ? [dict get $parent $cell] : ""}]} {
        lappend chain "[plain_name [$cell getName]]:[[$cell getMaster] getName]"
    }
    foreach pin $own {
        lappend rows [list [pin_arrival $pin] [get_full_name $pin] [join $chain " "]]
    }
}
if {[llength $rows] == 0} {
    error "register_arrivals: no register found under clk"
}
set rows [lsort -real -index 0 $rows]
set channel [open $out w]
foreach row $rows {
    puts $channel [format "%.1f\t%s\t%s" {*}$row]
}
close $channel
set first [lindex $rows 0 0]
set last [lindex $rows end 0]
puts [format "register_arrivals: %d registers at %s, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    [llength $rows] $corner $first $last [expr {$last - $first}]]
foreach bound {5 10} {
    set count 0
    foreach row $rows {
        if {[lindex $row 0] < $first + $bound} {
            incr count
        }
    }
    puts "register_arrivals: $count registers within $bound ps of the earliest"
}

if {$cell_name ne ""} {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
        error "register_arrivals: no cell $cell_name"
    }
    set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set net [$output getNet]
    puts [format "register_arrivals: %s (%s) drives %s, slew %.1f ps at its output, %d loads" $cell_name \
        [[$inst getMaster] getName] [$net getName] [get_property [sta_pin $output] slew_max] \
        [llength [net_loads $net]]]
    report_net -digits 2 [$net getName]
    foreach iterm [net_loads $net] {
        set pin [sta_pin $iterm]
        puts [format "register_arrivals:   %-64s slew %6.1f ps  arrival %6.1f ps" [get_full_name $pin] \
            [get_property $pin slew_max] [pin_arrival $pin]]
    }
}
