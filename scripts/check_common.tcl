set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/flow.tcl
source $root/flow/lib/slices.tcl
source $root/flow/lib/scan.tcl

set failures {}
proc fail {message} {
    lappend ::failures $message
}

proc finish {name summary} {
    puts "$name: $summary"
    foreach message [lrange $::failures 0 49] {
        puts "  FAIL $message"
    }
    if {[llength $::failures] > 50} {
        puts "  ... [expr {[llength $::failures] - 50}] more"
    }
    if {[llength $::failures]} {
        puts "$name: FAILED ([llength $::failures])"
        exit 1
    }
    puts "$name: passed"
    exit 0
}

# A check runs on the database named by CHECK_DB, or on the one that openroad was
# started with (-db).
proc require_block {name} {
    if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
        if {![file exists $::env(CHECK_DB)]} {
            puts "$name: FAILED, $::env(CHECK_DB) does not exist"
            exit 1
        }
        read_db $::env(CHECK_DB)
    }
    if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
        puts "$name: FAILED, no database loaded (set CHECK_DB or start openroad with -db)"
        exit 1
    }
    return $block
}

proc std_cells {} {
    set cells {}
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match FILLER* [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}
