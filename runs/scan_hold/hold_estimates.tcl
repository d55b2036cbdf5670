# Worst hold slack at every register and SRAM endpoint pin, per corner, for comparing the tree
# stage's placement estimates with the extracted timing of a later database.
#   FLOW_HOME=/opt/orfs/flow FLOW_ROOT=$PWD FLOW_STAGE_DIR=/tmp/holdest \
#   CHECK_DB=build/flow/cts/ldpc_dec.odb HOLD_ESTIMATES_OUT=cts.tsv \
#     openroad -no_init -no_splash -threads 4 -exit runs/scan_hold/hold_estimates.tcl
# With CHECK_SPEF the database is timed on that extraction as the final stage times it,
# without it on placement estimates as the tree stage times it. A routed database must be
# given its SPEF.

# INPUTS
proc fail {message} {
    puts "hold_estimates: $message"
    exit 1
}
foreach name {FLOW_HOME FLOW_ROOT FLOW_STAGE_DIR CHECK_DB HOLD_ESTIMATES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(CHECK_DB)]} {
    fail "no database at $::env(CHECK_DB)"
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
    if {![file isfile $spef] || [file size $spef] == 0} {
        fail "no parasitics at $spef"
    }
}

# VIEWS
set ::env(FLOW_STAGE) [expr {$spef eq "" ? "cts" : "route"}]
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
if {$spef ne ""} {
    source $::env(FLOW_ROOT)/flow/lib/extract.tcl
}
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CHECK_DB) holds no block"
}

# Placement estimates on a routed database would read tens of ps away from sign-off, so
# the run stops unless the extraction is given.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && $spef eq ""} {
    fail "$::env(CHECK_DB) is routed, give its extraction as CHECK_SPEF"
}

# PARASITICS
# The port budgets take their reference from the clock arrivals when the SDC is read. The tree
# stage read it in the middle of building the tree, so on a reload the slack of paths launched
# from ports differs from the stage's own by several ps, which is why each row notes its launch.
set ::clock_tree_built 1
if {$spef eq ""} {
    flow_dont_use
    flow_read_sdc impl
    flow_set_rc
    estimate_parasitics -placement
    set source "placement estimates"
} else {
    flow_read_sdc impl
    read_spef_all_corners $spef
    flow_read_sdc impl
    read_spef_all_corners $spef
    set source "extraction [file tail $spef]"
}

# HOLD CONES
# Each hold buffer is followed forward through combinational cells to the register and SRAM
# pins that it reaches, so every such pin gets the set of hold buffers in its fan-in cone.
# Clock gates count as registers, so their enable pins are functional endpoints.
proc is_end_inst {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

array set cone {}
set hold_count 0
set widest 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_count
    set seen [dict create $inst 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set next {}
        foreach cell $queue {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set sink_inst [$sink getInst]
                    if {[is_end_inst $sink_inst]} {
                        lappend cone([pin_name $sink]) [$inst getName]
                    } elseif {![dict exists $seen $sink_inst]} {
                        dict set seen $sink_inst 1
                        lappend next $sink_inst
                    }
                }
            }
        }
        set queue $next
    }
    set widest [expr {max($widest, [dict size $seen])}]
}
puts "hold_estimates: $hold_count hold buffers, largest forward cone $widest cells"

# HOLD PATHS
# One query per corner, the worst path to every endpoint, unconstrained ones left out.
set corners {fast slow}
array set slack {}
array set path_holds {}
array set launch {}
array set end_iterm {}
foreach corner $corners {
    set ends 0
    foreach path_end [find_timing_paths -path_delay min -corner $corner \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set name [get_full_name $pin]
        set value [get_property $path_end slack]
        if {[info exists slack($corner,$name)] && $slack($corner,$name) <= $value} continue
        set slack($corner,$name) $value
        if {![info exists end_iterm($name)]} {
            set end_iterm($name) [sta::sta_to_db_pin $pin]
        }
        # Each hold buffer on the path is written with its delay (output minus input arrival).
        set entered [dict create]
        set holds {}
        foreach point [get_property $path_end points] {
            set point_pin [get_full_name [get_property $point pin]]
            if {![regexp {^(hold[0-9]+)/} $point_pin -> buffer]} continue
            set arrival [get_property $point arrival]
            if {[dict exists $entered $buffer]} {
                lappend holds $buffer:[format %.2f [expr {$arrival - [dict get $entered $buffer]}]]
            } else {
                dict set entered $buffer $arrival
            }
        }
        set path_holds($corner,$name) $holds
        set start [get_full_name [get_property $path_end startpoint]]
        set launch($corner,$name) [expr {[string first / $start] < 0 ? "port" : "register"}]
        incr ends
    }
    puts "hold_estimates: $corner corner, $ends endpoints with a hold path"
}

# ROWS
set rows {}
set skipped 0
set one_corner 0
foreach name [lsort [array names end_iterm]] {
    set iterm $end_iterm($name)
    if {$iterm eq "NULL" || $iterm eq ""} {
        incr skipped
        continue
    }
    set inst [$iterm getInst]
    if {![is_end_inst $inst]} {
        incr skipped
        continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set class [expr {$pin eq "SI" && [string match SDFH* $master] ? "SI" : "functional"}]
    set values {}
    foreach corner $corners {
        if {[info exists slack($corner,$name)]} {
            lappend values [format %.3f $slack($corner,$name)]
        } else {
            lappend values NA
            incr one_corner
        }
    }
    set fast_holds [expr {[info exists path_holds(fast,$name)] ? $path_holds(fast,$name) : {}}]
    set db_name [pin_name $iterm]
    set cone_holds [expr {[info exists cone($db_name)] ? [lsort -unique $cone($db_name)] : {}}]
    set driver -
    if {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [pin_name $other] }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            set driver [$bterm getName]
        }
    }
    set start [expr {[info exists launch(fast,$name)] ? $launch(fast,$name) : "-"}]
    lappend rows [list $db_name $class $master {*}$values $start $driver \
        [expr {[llength $fast_holds] ? [join $fast_holds +] : "-"}] \
        [expr {[llength $cone_holds] ? [join $cone_holds +] : "-"}]]
}
if {[llength $rows] == 0} {
    fail "no register or SRAM endpoint with a hold path in $::env(CHECK_DB)"
}
if {$one_corner > 0} {
    puts "hold_estimates: $one_corner endpoint slacks missing at one corner, written as NA"
}

# OUTPUT
set channel [open $::env(HOLD_ESTIMATES_OUT) w]
puts $channel [join {pin class master slack_fast slack_slow launch_fast driver path_holds_fast cone_holds} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
set counts [dict create SI 0 functional 0]
foreach row $rows {
    dict incr counts [lindex $row 1]
}
puts "hold_estimates: [llength $rows] endpoints ([dict get $counts SI] SI, [dict get $counts functional]\
    functional, $skipped ports or other pins left out) on $source written to $::env(HOLD_ESTIMATES_OUT)"
