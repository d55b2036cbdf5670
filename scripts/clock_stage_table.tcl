# Clock-tree stage table: the delay of one stage of the clock tree at SS, with the clock wire
# RC fitted to an extraction (flow/ldpc_dec/rc.tcl), for the drivers that the tree uses,
# against the wire length or the load that it drives. The tree's segment length, level count,
# cluster sizes and drivers are chosen from it (doc/plan.rst, Clock tree).
#
#   FLOW_HOME=... FLOW_ROOT=$PWD TABLE_OUT=build/clocks/stage_table.txt \
#     openroad -no_init -no_splash -threads 1 -exit scripts/clock_stage_table.tcl
#
# Each figure is read on placement estimates of a small netlist of its own, written here:
# - repeater stage: a chain of five equal drivers, a wire of L um between each, measured from
#   the input of the third to the input of the fourth, so that the input slew is the chain's own;
# - last stage: a driver with N SDFHx1 clock pins spread evenly over a square of D um of
#   half-perimeter, fed by a BUFx16f over 20 um, measured from the driver's input to the
#   latest clock pin;
# - cluster stage: a driver with K clock gates (ICGx3) spread evenly over a square of D um.
# A figure that STA cannot give fails the script.
source $::env(FLOW_ROOT)/flow/lib/kit.tcl

set out [expr {[info exists ::env(TABLE_OUT)] ? $::env(TABLE_OUT) : "build/clocks/stage_table.txt"}]
file mkdir [file dirname $out]
set work [file dirname [file normalize $out]]

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs {L R}] { read_lef $lef }
foreach lib [kit_cell_libs SS {L R}] { read_liberty $lib }

set repeaters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set lengths {30 50 70 90 110 130}
set last_drivers {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set last_loads {4 8 12 16 20 24}
set last_spread 16
set cluster_drivers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cluster_loads {4 8 12 16 20}
set cluster_spread 30

# NETLIST
set v {}
set insts {}   ;# name master x y
set ports {}
set index 0
proc cell {master name pins} {
    set text "  $master $name ("
    append text [join [lmap {pin net} $pins {string cat . $pin ( $net )}] ", "]
    append text ");\n"
    return $text
}
proc add {name master x y} {
    lappend ::insts [list $name $master $x $y]
}
proc is_gate {master} { string match ICG* $master }
proc drive {master name in out} {
    if {[is_gate $master]} {
        return [cell $master $name [list CLK $in ENA en SE te GCLK $out]]
    }
    return [cell $master $name [list A $in Y $out]]
}

set y 10.0
foreach master $repeaters {
    foreach length $lengths {
        set tag r${index}
        incr index
        lappend ports $tag
        set in $tag
        for {set k 0} {$k < 5} {incr k} {
            append v [drive $master ${tag}_b$k $in ${tag}_n$k]
            add ${tag}_b$k $master [expr {10.0 + $k * $length}] $y
            set in ${tag}_n$k
        }
        append v [drive $master ${tag}_end $in ${tag}_open]
        add ${tag}_end $master [expr {10.0 + 5 * $length}] $y
        dict set ::rows $tag [list repeater $master $length]
        set y [expr {$y + 12.0}]
    }
}
proc grid {count spread x0 y0} {
    set side [expr {int(ceil(sqrt($count)))}]
    set step [expr {$side > 1 ? $spread / 2.0 / ($side - 1) : 0.0}]
    set points {}
    for {set k 0} {$k < $count} {incr k} {
        lappend points [list [expr {$x0 + ($k % $side) * $step}] [expr {$y0 + ($k / $side) * $step}]]
    }
    return $points
}
foreach {kind drivers loads spread} [list last $last_drivers $last_loads $last_spread \
        cluster $cluster_drivers $cluster_loads $cluster_spread] {
    foreach master $drivers {
        foreach count $loads {
            set tag s${index}
            incr index
            lappend ports $tag
            append v [cell BUFx16f_ASAP7_75t_L ${tag}_feed [list A $tag Y ${tag}_f]]
            add ${tag}_feed BUFx16f_ASAP7_75t_L 2000.0 $y
            append v [drive $master ${tag}_drv ${tag}_f ${tag}_out]
            set x0 [expr {2020.0}]
            add ${tag}_drv $master $x0 $y
            set k 0
            foreach point [grid $count $spread [expr {$x0 - $spread / 4.0}] [expr {$y - $spread / 4.0}]] {
                if {$kind eq "last"} {
                    append v [cell SDFHx1_ASAP7_75t_L ${tag}_q$k [list CLK ${tag}_out D en SE te SI en QN ${tag}_qn$k]]
                    add ${tag}_q$k SDFHx1_ASAP7_75t_L {*}$point
                } else {
                    append v [cell ICGx3_ASAP7_75t_R ${tag}_q$k [list CLK ${tag}_out ENA en SE te GCLK ${tag}_g$k]]
                    add ${tag}_q$k ICGx3_ASAP7_75t_R {*}$point
                }
                incr k
            }
            dict set ::rows $tag [list $kind $master $count]
            set y [expr {$y + $spread + 12.0}]
        }
    }
}
set netlist "module stage_table ([join [concat $ports en te] {, }]);\n"
foreach port [concat $ports en te] { append netlist "  input $port;\n" }
append netlist $v "endmodule\n"
set vfile $work/stage_table.v
set f [open $vfile w]; puts -nonewline $f $netlist; close $f

read_verilog $vfile
link_design stage_table
initialize_floorplan -die_area [list 0 0 2400 [expr {$y + 50}]] -core_area [list 0 0 2400 [expr {$y + 50}]] \
    -site $kit_site
set block [ord::get_db_block]
foreach row $insts {
    lassign $row name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock_stage_table: no instance $name" }
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
}
foreach port $ports {
    create_clock -name $port -period 1.0 [get_ports $port]
}
set_propagated_clock [all_clocks]
set_input_delay 0 -clock [lindex $ports 0] [get_ports {en te}]
set_input_transition 0.030 [all_inputs]
source $::env(FLOW_ROOT)/flow/ldpc_dec/rc.tcl
estimate_parasitics -placement

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} { error "clock_stage_table: no arrival at $pin" }
    return [expr {$value * 1.0}]
}
proc slew {pin} {
    set value [get_property [get_pins $pin] slew_max_rise]
    if {![string is double -strict $value]} { error "clock_stage_table: no slew at $pin" }
    return [expr {$value * 1.0}]
}
proc input_pin {master} { expr {[is_gate $master] ? "CLK" : "A"} }

set lines {}
lappend lines "# Generated by scripts/clock_stage_table.tcl at SS on the fitted clock RC (flow/ldpc_dec/rc.tcl); placement estimates, ps."
lappend lines "" "Repeater stage: input to the next repeater's input, and the slew there, per wire length (um)."
lappend lines [format "%-22s %s" driver [join [lmap length $lengths {format "%13s" "${length} um"}] ""]]
foreach master $repeaters {
    set line [format "%-22s" [string map {_ASAP7_75t_L "" _ASAP7_75t_R ""} $master]]
    dict for {tag row} $::rows {
        lassign $row kind m length
        if {$kind ne "repeater" || $m ne $master} continue
        set delay [expr {[arrival ${tag}_b3/A] - [arrival ${tag}_b2/A]}]
        set s [slew ${tag}_b3/A]
        append line [format "%13s" [format "%.1f/%.1f" $delay $s]]
    }
    lappend lines $line
}
lappend lines "" "delay per um: the same stages, ps/um"
foreach master $repeaters {
    set line [format "%-22s" [string map {_ASAP7_75t_L ""} $master]]
    dict for {tag row} $::rows {
        lassign $row kind m length
        if {$kind ne "repeater" || $m ne $master} continue
        append line [format "%13.3f" [expr {([arrival ${tag}_b3/A] - [arrival ${tag}_b2/A]) / $length}]]
    }
    lappend lines $line
}
foreach {kind title loads} [list last "Last stage: driver input to the latest of N register clock pins over $last_spread um, and the worst slew there." $last_loads \
        cluster "Cluster stage: driver input to the latest of K clock-gate inputs over $cluster_spread um, and the worst slew there." $cluster_loads] {
    lappend lines "" $title
    lappend lines [format "%-22s %s" driver [join [lmap count $loads {format "%13s" "N=$count"}] ""]]
    foreach master [expr {$kind eq "last" ? $last_drivers : $cluster_drivers}] {
        set line [format "%-22s" [string map {_ASAP7_75t_L "" _ASAP7_75t_R ""} $master]]
        dict for {tag row} $::rows {
            lassign $row k m count
            if {$k ne $kind || $m ne $master} continue
            set start [arrival ${tag}_drv/[input_pin $master]]
            set late 0.0
            set worst 0.0
            for {set q 0} {$q < $count} {incr q} {
                set pin [expr {$kind eq "last" ? "${tag}_q$q/CLK" : "${tag}_q$q/CLK"}]
                set late [expr {max($late, [arrival $pin])}]
                set worst [expr {max($worst, [slew $pin])}]
            }
            append line [format "%13s" [format "%.1f/%.1f" [expr {($late - $start) * 1.0}] $worst]]
        }
        lappend lines $line
    }
}
set f [open $out w]
puts $f [join $lines \n]
close $f
puts [join $lines \n]
