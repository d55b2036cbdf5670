# Follows clock pins back to the port on a routed database, as check_clocks measures it (one
# corner, extracted), and prints each pin's slew and arrival and its driver's master and fanout.
# Reads scripts/check_clocks.tcl up to its measurement, so it takes the same settings:
#   CHECK_DB=... CHECK_CORNER=slow CHECK_OUT=/tmp/chain PINS='inst/pin,inst/pin' \
#     openroad -no_init -no_splash -threads 1 -exit runs/clock_tree_equal/tap_chain.tcl
set check_script [file normalize [file dirname [info script]]/../../scripts/check_clocks.tcl]
set text [read [open $check_script]]
set text [string range $text 0 [expr {[string first "# MEASUREMENT" $text] - 1}]]
set text [string map [list {[file dirname [info script]]} [file dirname $check_script]] $text]
eval $text
foreach p [split $::env(PINS) ,] {
    set want [lindex [split $p /] 0]
    set inst NULL
    foreach i [$block getInsts] {
        if {[plain_name [$i getName]] eq $want} {
            set inst $i
            break
        }
    }
    if {$inst eq "NULL"} {
        puts "no instance $want"
        exit 1
    }
    set it [$inst findITerm [lindex [split $p /] 1]]
    puts "=== $p"
    for {set k 0} {$k < 16} {incr k} {
        set net [$it getNet]
        set drv ""
        foreach d [$net getITerms] {
            if {[$d isOutputSignal]} { set drv $d }
        }
        if {$drv eq ""} {
            puts "  port net [$net getName]"
            break
        }
        set di [$drv getInst]
        set sta [get_pins "[[$it getInst] getName]/[[$it getMTerm] getName]"]
        puts [format "  %s slew %.1f arrival %.1f <- %s (%s) fanout %d" [plain_name [[$it getInst] getName]]/[[$it getMTerm] getName] \
            [get_property $sta slew_max] [get_property $sta arrival_max_rise] [$di getName] [[$di getMaster] getName] \
            [expr {[llength [$net getITerms]] - 1}]]
        set ain ""
        foreach a [$di getITerms] {
            if {[$a isInputSignal] && [[$a getMTerm] getName] in {A CLK}} { set ain $a }
        }
        if {$ain eq ""} break
        set it $ain
    }
}
exit 0
