source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/config.tcl

set_thread_count [flow_env FLOW_THREADS 4]
suppress_message STA 1212
suppress_message ORD 2011

set view [flow_env HANDOFF_VIEW]
set folder [flow_env HANDOFF_DIR]
set database [flow_env HANDOFF_DB]
if {$view ni {def lef netlist sdc ss ff}} {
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
set corner [dict get {def slow lef slow netlist slow sdc slow ss slow ff fast} $view]
if {$view ni {def lef}} {
    flow_read_views $corner $place_vts $macro_masters
}
read_db $database
flow_mark "views and database read"
set ::sdc_mode func
set ::clock_tree_built 1

# LAYOUT
if {$view eq "def"} {
    handoff_write $folder/$design.def write_def
}

if {$view eq "lef"} {
    handoff_write $folder/$design.lef write_abstract_lef -bloat_occupied_layers
}

# NETLIST
# Cells without Liberty (taps) stay out of the netlist.
if {$view eq "netlist"} {
    set physical {}
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name in $physical || [llength [get_lib_cells -quiet */$name]]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                error "views: $name has signal pins but no Liberty"
            }
        }
        lappend physical $name
    }
    puts "views: left out of the netlist: $physical"
    handoff_write $folder/$design.v write_verilog -remove_cells $physical
}

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, so the parasitics are
# loaded before the SDC: the slow corner's SPEF on a routed database.
if {$view eq "sdc"} {
    if {[routed]} {
        read_spef $folder/${design}_ss.spef
    } else {
        flow_set_rc
        estimate_parasitics -placement
    }
    read_sdc $::env(FLOW_ROOT)/constraints/ldpc_dec.sdc
    handoff_write $folder/$design.sdc write_sdc -no_timestamp
}

# TIMING MODELS
# The models are written from the SDC without set_driving_cell, which
# write_timing_model would otherwise count into every arc from the clock port.
if {$view in {ss ff}} {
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
