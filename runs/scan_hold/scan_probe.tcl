# Hold slack at the SI pins of the tree stage's database (cts/tree.odb: tree built, chains in
# their first order, no hold repair) on placement estimates, with the slow and fast corners
# loaded. PROBE_RESTITCH=1 reorders the chains with flow/lib/scan_order.tcl and reads again;
# PROBE_REPAIR=1 then runs the stage's slew and hold repair. Nothing is written back.
#   FLOW_ROOT=$PWD FLOW_STAGE=cts FLOW_STAGE_DIR=/tmp/probe PROBE_DB=build/flow/cts/tree.odb \
#     PROBE_RESTITCH=1 openroad -no_init -no_splash -threads 2 -exit runs/scan_hold/scan_probe.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/clock_tree.tcl
source $::env(FLOW_ROOT)/flow/lib/scan_order.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl
if {![info exists ::env(PROBE_DB)] || ![file exists $::env(PROBE_DB)]} {
    puts "scan_probe: give PROBE_DB, an existing database"
    exit 1
}
read_db $::env(PROBE_DB)
flow_dont_use
set ::clock_tree_built 1
flow_read_sdc impl
flow_set_rc
estimate_parasitics -placement
proc si_report {label} {
    set n 0; set bad0 0; set bad10 0; set wl 0.0
    set hist [dict create]
    set pairs {}
    foreach inst [[flow_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins "[$inst getName]/SI"]
        set s [get_property $pin slack_min]
        if {$s eq "INF" || $s eq ""} continue
        incr n
        if {$s < 0} {incr bad0}
        if {$s < 10} {incr bad10}
        set b [expr {int(floor($s/5.0))*5}]
        dict incr hist $b
        # driver flop
        set drv [[$net getFirstOutput] getInst]
        set box [$net getTermBBox]
        set wl [expr {$wl + [um [expr {[$box xMax]-[$box xMin]+[$box yMax]-[$box yMin]}]]}]
        if {[string match SDFH* [[$drv getMaster] getName]]} {
            set d [expr {[pin_arrival [sta_pin [$inst findITerm CLK]]] - [pin_arrival [sta_pin [$drv findITerm CLK]]]}]
            set same [expr {[scan_cluster_driver $inst] eq [scan_cluster_driver $drv]}]
            lappend pairs [list $d $s $same]
        }
    }
    puts "PROBE $label: SI pins $n, slack<0 $bad0, slack<10 $bad10, SI net hpwl [format %.0f $wl] um"
    foreach b [lsort -integer [dict keys $hist]] { if {$b < 60} {puts "  hist $b [dict get $hist $b]"} }
    # slack versus arrival difference
    foreach lo {-40 -20 -10 -5 -2 0 2 5 10 20} hi {-20 -10 -5 -2 0 2 5 10 20 40} {
        set v {}; set sv {}
        foreach p $pairs { lassign $p d s same; if {$d >= $lo && $d < $hi} {lappend v $s; if {$same} {lappend sv $s}} }
        if {[llength $v]} {
            puts [format "  darr %4d..%4d n %5d minslack %6.1f mean %6.1f  same-cluster n %5d min %6.1f" $lo $hi [llength $v] [tcl::mathfunc::min {*}$v] [expr {[tcl::mathfunc::mean {*}$v]}] [llength $sv] [expr {[llength $sv] ? [tcl::mathfunc::min {*}$sv] : 0}]]
        }
    }
}
proc tcl::mathfunc::mean {args} { set t 0.0; foreach a $args {set t [expr {$t+$a}]}; expr {$t/[llength $args]} }
si_report before
if {[info exists ::env(PROBE_RESTITCH)]} {
    set t [clock seconds]
    lassign [scan_restitch [expr {$scan_core_chains + 1}]] report removed
    puts "PROBE restitch: clusters $report removed $removed in [expr {[clock seconds]-$t}] s"
    estimate_parasitics -placement
    si_report after
    if {[info exists ::env(PROBE_REPAIR)]} {
        repair_design -slew_margin $slew_margin
        estimate_parasitics -placement
        si_report after_design
        repair_timing -hold -hold_margin $hold_margin
        si_report after_hold
    }
}
