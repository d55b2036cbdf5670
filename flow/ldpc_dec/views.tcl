source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/scan.tcl
source $::env(FLOW_ROOT)/flow/lib/scan_order.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/config.tcl

set_thread_count [flow_env FLOW_THREADS 4]
suppress_message STA 1212
suppress_message ORD 2011

set view [flow_env HANDOFF_VIEW]
set folder [flow_env HANDOFF_DIR]
set database [flow_env HANDOFF_DB]
set arrival_views {}
foreach corner {slow fast typical} {
    foreach mode {func shift} {
        lappend arrival_views arrival-$corner-$mode
    }
}
if {$view ni [concat {def lef netlist sdc-func sdc-shift ss ff tt layout} $arrival_views]} {
    error "views: unknown view $view"
}

# Written under a temporary name and moved. Some writers (write_spef) only print a
# message when they have nothing to write, so an empty result is an error here.
proc handoff_write {path args} {
    set temporary $path.tmp
    file delete $temporary
    {*}$args $temporary
    if {![file exists $temporary] || [file size $temporary] == 0} {
        error "views: [lindex $args 0] wrote nothing for $path"
    }
    file rename -force $temporary $path
    puts "views: wrote $path ([file size $path] bytes)"
    flow_mark [file tail $path]
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
    puts "views: wrote $path ([file size $path] bytes)"
}

proc routed {} {
    foreach net [[flow_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Extracted on a routed database, estimated from placement on an earlier one.
proc handoff_parasitics {spef} {
    if {[routed]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
        handoff_write $spef write_spef
        read_spef $spef
        report_parasitic_annotation
    } else {
        puts "views: $::database has no signal wiring, parasitics estimated from placement and no SPEF written"
        flow_set_rc
        estimate_parasitics -placement
    }
    flow_mark "parasitics"
}

# SESSION
# A session reads the Liberty of its own corner only. With both corners loaded, the
# fast model takes the slow corner's clock-to-output.
if {[string match arrival-* $view]} {
    lassign [split $view -] - corner mode
} else {
    set corner [dict get {def slow lef slow netlist slow sdc-func slow sdc-shift slow ss slow ff fast tt typical layout slow} $view]
    set mode [expr {$view eq "sdc-shift" ? "shift" : "func"}]
}
if {$view ni {def lef}} {
    flow_read_views $corner $place_vts $macro_masters
}
read_db $database
flow_mark "views and database read"
set ::sdc_mode $mode
set ::clock_tree_built 1
set block [flow_block]

# LAYOUT
if {$view eq "def"} {
    handoff_write $folder/$design.def write_def
}

# ABSTRACT
# The writer obstructs the whole bounding box on every occupied layer. LEF has no
# L-shaped SIZE and the kit defines no OVERLAP layer, so SIZE stays the bounding box and
# each obstruction is cut back to the L's two rectangles, which leaves the notch free on
# every layer for the block placed there.
if {$view eq "lef"} {
    proc lef_number {value} {
        return [string trimright [string trimright [format %.3f [um $value]] 0] .]
    }
    lassign [block_property outline] - - notch_x notch_y
    set box [$block getDieArea]
    lassign [lmap value [list [$box xMax] [$box yMax] [dbu $notch_x] [dbu $notch_y]] {lef_number $value}] die_x1 die_y1 notch_x notch_y
    set full "RECT  0 0 $die_x1 $die_y1 ;"
    set arms [list "RECT  0 0 $die_x1 $notch_y ;" "RECT  0 $notch_y $notch_x $die_y1 ;"]

    handoff_write $folder/$design.lef.full write_abstract_lef -bloat_occupied_layers
    set channel [open $folder/$design.lef.full]
    set lines [split [read $channel] \n]
    close $channel
    file delete $folder/$design.lef.full

    set text {}
    set section ""
    set cut 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        }
        if {$section eq "obs" && [regexp {^(\s*)RECT\s} $line -> indent]} {
            if {[string trim $line] ne $full} {
                error "views: obstruction '[string trim $line]' is not the bounding box '$full'"
            }
            foreach arm $arms {
                lappend text $indent$arm
            }
            incr cut
            continue
        }
        lappend text $line
    }
    if {$cut == 0} {
        error "views: write_abstract_lef wrote no obstruction to cut back to the L"
    }
    puts "views: $cut obstructions cut back to the L, notch from ($notch_x, $notch_y) to ($die_x1, $die_y1) left free"
    write_text $folder/$design.lef [join $text \n]
}

# NETLIST
# The full netlist keeps every cell and its supply pins for LVS. The simulation netlist
# leaves out the physical-only cells, whose pins are all supplies (taps, fillers, decaps).
if {$view eq "netlist"} {
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name in $physical} continue
        set signals [llength [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]]
        if {$signals == 0} {
            lappend physical $name
        } elseif {![llength [get_lib_cells -quiet */$name]]} {
            error "views: $name has signal pins but no Liberty"
        }
    }
    puts "views: physical-only cells: $physical"
    handoff_write $folder/$design.v write_verilog -include_pwr_gnd
    handoff_write $folder/${design}_sim.v write_verilog -remove_cells $physical
}

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, so the parasitics are
# loaded before the SDC: the slow corner's SPEF on a routed database.
if {$view in {sdc-func sdc-shift}} {
    if {[routed]} {
        read_spef $folder/${design}_ss.spef
    } else {
        flow_set_rc
        estimate_parasitics -placement
    }
    read_sdc $::env(FLOW_ROOT)/constraints/ldpc_dec.sdc
    handoff_write $folder/${design}_$mode.sdc write_sdc -no_timestamp
}

# TIMING MODELS
# The models are written from the SDC without set_driving_cell, which
# write_timing_model would otherwise count into every arc from the clock port.
if {$view in {ss ff tt}} {
    handoff_parasitics $folder/${design}_$view.spef
    set channel [open $::env(FLOW_ROOT)/constraints/ldpc_dec.sdc]
    set constraints [read $channel]
    close $channel
    set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
    if {[string match *set_driving_cell* $constraints]} {
        error "views: set_driving_cell is still in the model constraints after taking out whole lines"
    }
    puts "views: $removed set_driving_cell lines left out of the model constraints"
    set sdc [file tempfile sdc_path views.sdc]
    puts $sdc $constraints
    close $sdc
    read_sdc $sdc_path
    file delete $sdc_path
    flow_mark "constraints"
    handoff_write $folder/${design}_$view.lib write_timing_model -library_name ${design}_$view
}

# INTEGRATION FIGURES
# Tab-separated facts for scripts/integration_tables.py. The layout session needs no
# parasitics: it reads pins and chains from the database and follows each port's cone in
# mode func to see which ports reach a fakeram.
if {$view eq "layout"} {
    lassign [block_property outline] - - notch_x notch_y
    set notch_x [dbu $notch_x]
    set notch_y [dbu $notch_y]
    set die_x1 [[$block getDieArea] xMax]
    set die_y1 [[$block getDieArea] yMax]
    set rows [list [join {port direction use layer edge x0 y0 x1 y1} \t]]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                set edge inside
                if {$x0 == 0} {
                    set edge west
                } elseif {$y0 == 0} {
                    set edge south
                } elseif {$y1 == $die_y1} {
                    set edge north
                } elseif {$x1 == $die_x1} {
                    set edge east
                } elseif {$x1 == $notch_x && $y0 >= $notch_y} {
                    set edge notch_v
                } elseif {$y1 == $notch_y && $x0 >= $notch_x} {
                    set edge notch_h
                }
                lappend rows [join [list [plain_name [$bterm getName]] [$bterm getIoType] [$bterm getSigType] \
                    [[$box getTechLayer] getName] $edge {*}[lmap value [list $x0 $y0 $x1 $y1] {format %.3f [um $value]}]] \t]
            }
        }
    }
    write_text $folder/pins.tsv [join $rows \n]\n

    set names {die_x1 die_y1 notch_x notch_y core_x0 core_y0 core_x1 core_y1 core_notch_x core_notch_y}
    set rows [list [join {name um} \t]]
    foreach name $names value [block_property outline] {
        lappend rows [join [list $name [format %.3f $value]] \t]
    }
    write_text $folder/outline.tsv [join $rows \n]\n

    set rows [list [join {chain clock flops} \t]]
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set clocks {}
        set flops [scan_trace $chain]
        foreach inst $flops {
            set clock [register_domain $inst]
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
        }
        lappend rows [join [list $chain [join $clocks ,] [llength $flops]] \t]
    }
    write_text $folder/chains.tsv [join $rows \n]\n
    flow_mark "pins and chains"

    # OpenSTA's get_fanin crashes on this design, so the outputs are found from the
    # macros' outputs forward instead of from each port backward.
    read_sdc $::env(FLOW_ROOT)/constraints/ldpc_dec.sdc
    set reaches [dict create]
    foreach master $macro_masters {
        set cells [get_cells -hierarchical -filter "ref_name == $master"]
        if {![llength $cells]} {
            error "views: no instance of $master"
        }
        set outputs [get_pins -of_objects $cells -filter "direction == output"]
        foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
            if {[get_property $pin is_port]} {
                dict lappend reaches [get_full_name $pin] $master
            }
        }
    }
    set rows [list [join {port direction macros} \t]]
    foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        set macros [expr {[dict exists $reaches $port] ? [dict get $reaches $port] : {}}]
        if {$direction eq "input"} {
            foreach pin [get_fanout -from $object -endpoints_only -flat -trace_arcs enabled] {
                if {[get_property $pin is_port]} continue
                lappend macros [get_property [get_cells -of_objects $pin] ref_name]
            }
        }
        set macros [lsearch -all -inline -glob [lsort -unique $macros] fakeram7_*]
        lappend rows [join [list $port $direction [join $macros ,]] \t]
    }
    write_text $folder/macro_ports.tsv [join $rows \n]\n
    flow_mark "ports through the macros"
}

# CLOCK ARRIVAL
# The mean that the port budgets count from, measured by the procedure that the SDC
# itself calls, with extracted parasitics, together with the spread over the registers and
# the reference register that at_mean_arrival chose.
if {[string match arrival-* $view]} {
    if {![routed]} {
        error "views: $database has no signal wiring, so the clock arrival cannot be extracted"
    }
    # extract_parasitics alone leaves the timer without wire parasitics here, which reads
    # the insertion about 30% low, so the SPEF is written and read back.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    handoff_write $folder/$view.spef write_spef
    read_spef $folder/$view.spef
    file delete $folder/$view.spef
    flow_mark "parasitics"
    read_sdc $::env(FLOW_ROOT)/constraints/ldpc_dec.sdc
    flow_mark "constraints"
    # In shift OpenSTA stops the clock at a gate whose test enable is held at 1, so the SDC
    # picks its reference among the free-clock registers. The spread and the mean are then
    # measured again with the case analysis on scan_en lifted, as check_clocks does.
    set references {}
    foreach clock {clk clk_reg} {
        lassign [::clock_arrival::measure $clock] name pins means
        set chosen [array names ::clock_arrival::chosen $clock,*]
        if {[llength $chosen] != 1} {
            error "views: at_mean_arrival chose [llength $chosen] reference pins for $clock"
        }
        set pin $::clock_arrival::chosen([lindex $chosen 0])
        set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
        dict set references $clock [list [plain_name [string range [lindex $chosen 0] [string length $clock,] end]] \
            [format %.1f [expr {$time * 1e12}]] [format %.1f [expr {[dict get $means $corner] * 1e12}]]]
    }
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    set rows [list [join {clock corner mode registers min_ps mean_ps max_ps reference reference_ps sdc_mean_ps} \t]]
    foreach clock {clk clk_reg} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict exists $means $corner]} {
            error "views: no mean arrival of $clock at corner $corner"
        }
        set times {}
        dict for {pin corners} $pins {
            lappend times [dict get $corners $corner]
        }
        set ps [lmap value [list [tcl::mathfunc::min {*}$times] [dict get $means $corner] [tcl::mathfunc::max {*}$times]] {
            format %.1f [expr {$value * 1e12}]
        }]
        lappend rows [join [list $clock $corner $mode [llength $times] {*}$ps {*}[dict get $references $clock]] \t]
    }
    write_text $folder/$view.tsv [join $rows \n]\n
}
