source [file dirname [info script]]/check_common.tcl
source $root/flow/ldpc_dec/config.tcl
source $root/flow/ldpc_dec/backend.tcl
suppress_message STA 1212

set corner [flow_env CHECK_CORNER typical]
set mode [flow_env CHECK_MODE func]
set parasitics [flow_env CHECK_PARASITICS extracted]
set out_dir [file normalize [flow_env CHECK_OUT $root/build/clocks]]
set run $corner-$mode
set name "check_clocks $run"
set clocks {clk clk_reg}

if {![dict exists {slow SS fast FF typical TT} $corner] || $mode ni {func shift}
    || $parasitics ni {extracted placement}} {
    puts "$name: FAILED, unknown corner, mode or parasitics ($corner, $mode, $parasitics)"
    exit 1
}
foreach limit {clock_slew_max_ns clock_skew_max_ns clock_insertion_max_ns clock_macro_lead_tolerance_ns cts_macro_lead} {
    if {![info exists $limit]} {
        puts "$name: FAILED, the flow configuration has no $limit"
        exit 1
    }
}
file mkdir $out_dir

# VIEWS
foreach lib [kit_cell_libs [dict get {slow SS fast FF typical TT} $corner] {L R SL}] {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty $kit_dir/lib/NLDM/$master.lib
}
set block [require_block $name]

# TREE
proc pin_name {iterm} {
    return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Each clock is followed from its port through buffers, inverters and clock gates. Any
# other pin that a clock net reaches is a stray, and a clock pin that neither clock
# reaches is unclocked.
proc trace_tree {port} {
    set tree [dict create nets {} cells {} gates {} registers {} macros {} pins {} strays {} port_sinks 0 gated {}]
    set bterm [[flow_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "$port: no such port, or it drives nothing"
        return $tree
    }
    set port_net [$bterm getNet]
    set queue [list $port_net ""]
    set seen [dict create]
    while {[llength $queue]} {
        lassign $queue net gate
        set queue [lrange $queue 2 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        dict lappend tree nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend tree pins $iterm
                continue
            }
            if {![$iterm isInputSignal]} continue
            dict lappend tree pins $iterm
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            set next ""
            if {[$master isBlock]} {
                set kind [expr {$pin eq "clk" ? "macros" : "strays"}]
            } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
                set kind cells
                set next [$inst getFirstOutput]
            } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
                set kind gates
                set next [$inst findITerm GCLK]
            } elseif {$pin eq "CLK"} {
                set kind registers
            } else {
                set kind strays
            }
            dict lappend tree $kind [expr {$kind eq "cells" ? $inst : $iterm}]
            if {$kind eq "macros" && $gate ne ""} {
                dict set tree gated [pin_name $iterm] $gate
            }
            if {$kind in {registers gates macros} && $net eq $port_net} {
                dict incr tree port_sinks
            }
            if {$next ne "" && $next ne "NULL" && [$next getNet] ne "NULL"} {
                lappend queue [$next getNet] [expr {$kind eq "gates" ? [plain_name [$inst getName]] : $gate}]
            }
        }
    }
    return $tree
}

set trees [dict create]
set reached [dict create]
set measurable 1
foreach clock $clocks {
    set tree [trace_tree $clock]
    dict set trees $clock $tree
    foreach kind {registers gates macros} {
        foreach iterm [dict get $tree $kind] {
            dict set reached [pin_name $iterm] $clock
        }
    }
    # The RTL clocks every SRAM from the ungated clock, so a tap behind a gate
    # changes the function.
    dict for {pin gate} [dict get $tree gated] {
        fail "$clock: $pin is clocked through the gate $gate"
    }
    foreach iterm [dict get $tree strays] {
        fail "$clock reaches [pin_name $iterm] ([[[$iterm getInst] getMaster] getName]), which is no clock pin"
    }
    if {[llength [dict get $tree registers]] == 0} {
        fail "$clock: no register clock pin found"
        set measurable 0
    }
    if {[llength [dict get $tree cells]] == 0 || [dict get $tree port_sinks] > 0} {
        set measurable 0
        fail "$clock has no clock tree: [dict get $tree port_sinks] sinks hang on the port net,\
            and the tree holds [llength [dict get $tree cells]] buffers and inverters"
    }
}

set unclocked {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    if {$iterm eq "NULL" || [dict exists $reached [pin_name $iterm]]} continue
    lappend unclocked [pin_name $iterm]
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins lie on neither tree, such as [lindex $unclocked 0]"
}
if {!$measurable} {
    finish $name "the clock trees cannot be measured"
}

# CONSTRAINTS
set ::sdc_mode $mode
set ::clock_tree_built 1
read_sdc $root/constraints/ldpc_dec.sdc
if {$mode eq "shift"} {
    # OpenSTA stops the clock at a gate whose test enable is held at 1, though the gate's
    # rising arc from CLK to GCLK has no condition. The case analysis on scan_en is lifted,
    # so the rising arrivals behind the gates are those of open gates.
    unset_case_analysis [get_ports scan_en]
}
foreach clock $clocks {
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock is not propagated after the SDC"
    }
}

# PARASITICS
# Extraction needs routed clock nets. A tree before routing is measured only with
# placement estimates, and only when asked for.
set tree_nets {}
foreach clock $clocks {
    lappend tree_nets {*}[dict get $trees $clock nets]
}
if {$parasitics eq "extracted"} {
    set bare {}
    foreach net $tree_nets {
        if {[$net getWire] eq "NULL"} {
            lappend bare [$net getName]
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] of [llength $tree_nets] clock nets have no routed wire\
            (such as [lindex $bare 0]), so extraction cannot measure the trees"
        finish $name "the clock trees cannot be measured"
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef $out_dir/$run.spef
    write_spef $spef
    set warnings [lsearch -all -inline -regexp -nocase [split [capture [list read_spef $spef]] \n] {warning|error}]
    if {[llength $warnings]} {
        fail "read_spef: [llength $warnings] warnings, such as [string trim [lindex $warnings 0]]"
    }
    file delete $spef
} else {
    flow_set_rc
    estimate_parasitics -placement
}

set annotation [split [capture {report_parasitic_annotation -report_unannotated}] \n]
if {[llength [lsearch -all -regexp $annotation {^Found [0-9]+ (partially )?unannotated drivers}]] != 2} {
    fail "report_parasitic_annotation: unexpected output"
}
set unannotated [dict create]
foreach line $annotation {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    }
}
foreach clock $clocks {
    if {[dict exists $unannotated $clock]} {
        fail "$clock: the port net has no parasitics"
    }
    foreach pin [dict get $trees $clock pins] {
        if {[$pin isOutputSignal] && [dict exists $unannotated [pin_name $pin]]} {
            fail "$clock: the net driven by [pin_name $pin] has no parasitics"
        }
    }
}

# MEASUREMENT
# Arrivals are the late rising-edge arrivals with the SDC's derates, in ps.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_figure {iterm property} {
    set value [get_property [sta_pin $iterm] $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

proc spread {values} {
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# CHECK_SLEW_MAX_NS can only tighten the limit; the fault target uses it.
set slew_limit [expr {1000 * min($clock_slew_max_ns, [flow_env CHECK_SLEW_MAX_NS $clock_slew_max_ns])}]
set skew_limit [expr {$clock_skew_max_ns * 1000}]
# CHECK_INSERTION_MAX_NS can only tighten the limit; the fault target uses it.
set insertion_limit [expr {1000 * min($clock_insertion_max_ns, [flow_env CHECK_INSERTION_MAX_NS $clock_insertion_max_ns])}]
set lead_tolerance [expr {$clock_macro_lead_tolerance_ns * 1000}]
set rows {}
set details {}
foreach clock $clocks {
    set tree [dict get $trees $clock]

    # ARRIVALS
    set figures [dict create]
    foreach kind {registers gates macros} {
        set arrivals {}
        set missing {}
        foreach iterm [dict get $tree $kind] {
            set arrival [pin_figure $iterm arrival_max_rise]
            if {$arrival eq ""} {
                lappend missing [pin_name $iterm]
            } else {
                lappend arrivals $arrival
                dict set figures arrival [pin_name $iterm] $arrival
            }
        }
        if {[llength $missing]} {
            fail "$clock: [llength $missing] $kind clock pins have no arrival, such as [lindex $missing 0]"
        }
        dict set figures $kind [expr {[llength $arrivals] ? [spread $arrivals] : {- - -}}]
    }
    if {[llength [dict get $tree registers]] == 0 || [lindex [dict get $figures registers] 0] eq "-"} {
        continue
    }
    lassign [dict get $figures registers] register_min register_mean register_max
    set skew [expr {$register_max - $register_min}]
    if {$skew > $skew_limit} {
        fail [format "%s: register skew %.1f ps exceeds %.1f ps" $clock $skew $skew_limit]
    }
    if {$register_max > $insertion_limit} {
        fail [format "%s: insertion %.1f ps at the latest register exceeds %.1f ps" $clock $register_max $insertion_limit]
    }

    # SRAM LEAD
    set leads {}
    foreach iterm [dict get $tree macros] {
        set pin [pin_name $iterm]
        if {![dict exists $figures arrival $pin]} continue
        set lead [expr {$register_mean - [dict get $figures arrival $pin]}]
        lappend leads $lead
        lappend details [format "  %-8s %-56s %9.1f %9.1f" $clock $pin [dict get $figures arrival $pin] $lead]
        if {abs($lead - $cts_macro_lead) > $lead_tolerance} {
            fail [format "%s: %s leads the registers' mean by %.1f ps, planned %.1f +/- %.1f ps" \
                $clock $pin $lead $cts_macro_lead $lead_tolerance]
        }
    }
    foreach iterm [dict get $tree gates] {
        set pin [pin_name $iterm]
        if {![dict exists $figures arrival $pin]} continue
        lappend details [format "  %-8s %-56s %9.1f %9s" $clock $pin [dict get $figures arrival $pin] -]
    }

    # SLEW
    set worst_slew -1
    set worst_pin ""
    set no_slew 0
    foreach iterm [dict get $tree pins] {
        set slew [pin_figure $iterm slew_max]
        if {$slew eq ""} {
            incr no_slew
        } elseif {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [pin_name $iterm]
        }
    }
    set port_slew [get_property [get_ports $clock] slew_max]
    if {[string is double -strict $port_slew] && $port_slew > $worst_slew} {
        set worst_slew $port_slew
        set worst_pin $clock
    }
    if {$no_slew} {
        fail "$clock: $no_slew tree pins have no slew"
    }
    if {$worst_slew > $slew_limit} {
        fail [format "%s: slew %.1f ps at %s exceeds %.1f ps" $clock $worst_slew $worst_pin $slew_limit]
    }

    set row [dict create corner $corner mode $mode clock $clock skew_ps $skew \
        tree_cells [llength [dict get $tree cells]] worst_slew_ps $worst_slew worst_slew_pin $worst_pin]
    foreach kind {registers macros gates} {
        dict set row $kind [llength [dict get $tree $kind]]
        foreach figure {min mean max} value [dict get $figures $kind] {
            dict set row ${kind}_${figure}_ps $value
        }
    }
    foreach figure {min - max} value [expr {[llength $leads] ? [spread $leads] : {- - -}}] {
        if {$figure ne "-"} {
            dict set row lead_${figure}_ps $value
        }
    }
    lappend rows $row
}

# REPORT
set header {corner mode clock registers registers_min_ps registers_mean_ps registers_max_ps skew_ps
    macros macros_min_ps macros_mean_ps macros_max_ps lead_min_ps lead_max_ps
    gates gates_min_ps gates_mean_ps gates_max_ps tree_cells worst_slew_ps worst_slew_pin}
proc table_value {value} {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        return [format %.1f $value]
    }
    return $value
}
set table [open $out_dir/$run.tsv w]
puts $table [join $header \t]
foreach row $rows {
    set values {}
    foreach key $header {
        lappend values [table_value [dict get $row $key]]
    }
    puts $table [join $values \t]
}
close $table

set lines [list "Clock trees of [flow_env CHECK_DB [$block getName]], $corner corner, mode $mode, $parasitics parasitics."]
lappend lines "Arrivals are late rising-edge arrivals with the SDC's derates, in ps." ""
lappend lines [format "%-8s %-12s %6s %9s %9s %9s" clock "clock pins" count min mean max]
foreach row $rows {
    foreach kind {registers macros gates} label {registers SRAMs "clock gates"} {
        lappend lines [format "%-8s %-12s %6d %9s %9s %9s" [dict get $row clock] $label [dict get $row $kind] \
            {*}[lmap figure {min mean max} {table_value [dict get $row ${kind}_${figure}_ps]}]]
    }
}
lappend lines "" [format "%-8s %7s %9s %9s %6s %9s  %s" clock skew "lead min" "lead max" cells slew "worst slew pin"]
foreach row $rows {
    lappend lines [format "%-8s %7s %9s %9s %6d %9s  %s" [dict get $row clock] [table_value [dict get $row skew_ps]] \
        [table_value [dict get $row lead_min_ps]] [table_value [dict get $row lead_max_ps]] [dict get $row tree_cells] \
        [table_value [dict get $row worst_slew_ps]] [dict get $row worst_slew_pin]]
}
lappend lines "" "SRAM and clock gate pins (arrival, and an SRAM's lead on the registers' mean):" {*}$details
set report [open $out_dir/$run.rpt w]
puts $report [join $lines \n]
close $report
puts [join [lrange $lines 0 [expr {[llength $lines] - [llength $details] - 2}]] \n]
finish $name "[llength $rows] clocks measured, figures in $out_dir/$run.tsv"
