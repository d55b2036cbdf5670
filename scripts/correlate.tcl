source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/config.tcl

set_thread_count [flow_env CORRELATE_THREADS 1]
suppress_message STA 1212
suppress_message ORD 2011

set database [flow_env CORRELATE_DB]
set mode [flow_env CORRELATE_MODE]
set corners [flow_env CORRELATE_CORNERS]
set parasitics [flow_env CORRELATE_PARASITICS]
set checks [flow_env CORRELATE_CHECKS signoff]
set row_file [flow_env CORRELATE_ROW]
if {$mode ni {func shift impl}} {
    error "correlate: unknown mode $mode"
}
if {$parasitics ni {global placement spef}} {
    error "correlate: parasitics must be global, placement or spef, not $parasitics"
}

# VIEWS
flow_read_views $corners $place_vts $macro_masters
read_db $database
flow_mark "views and database read"

# PARASITICS
# Loaded before the SDC, because the port delays take their reference register from the
# clock arrivals, and loaded again after it, because a net reduced before set_load keeps
# its old load.
proc load_parasitics {} {
    switch $::parasitics {
        global {
            estimate_parasitics -global_routing
        }
        placement {
            estimate_parasitics -placement
        }
        spef {
            foreach corner $::corners {
                set name [dict get {slow SS typical TT fast FF} $corner]
                read_spef -corner $corner [flow_env CORRELATE_SPEF_DIR]/$name.spef
            }
        }
    }
}

if {$parasitics ne "spef"} {
    source [flow_env CORRELATE_RC $::kit_dir/setRC.tcl]
}

# The globally routed database carries its guides, which the router takes back as its
# routes on read_db, so the estimate sees the wires that the route stage repaired on.
if {$parasitics eq "global" && ![grt::have_routes]} {
    error "correlate: $database holds no global routes"
}
load_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
flow_read_sdc $mode
if {$checks eq "signoff"} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
load_parasitics
flow_mark "parasitics and constraints"

# FIGURES
proc figure {pattern text what} {
    if {![regexp $pattern $text -> value]} {
        error "correlate: no $what in:\n$text"
    }
    return $value
}

set text [capture {
    report_worst_slack -max -digits 2
    report_tns -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -min -digits 2
}]
set setup [figure {worst slack max (-?[0-9.]+)} $text "setup slack"]
set setup_tns [figure {tns max (-?[0-9.]+)} $text "setup TNS"]
set hold [figure {worst slack min (-?[0-9.]+)} $text "hold slack"]
set hold_tns [figure {tns min (-?[0-9.]+)} $text "hold TNS"]

set slew_text [capture { report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 4 }]
set slew_pins 0
foreach line [split $slew_text \n] {
    if {[string match *(VIOLATED)* $line]} {
        incr slew_pins
    }
}

set worst_paths [capture {
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3
    report_checks -path_delay min -from [all_inputs] -format end -group_path_count 3
    report_checks -path_delay min -fields {slew capacitance} -digits 1
}]
puts $worst_paths
puts [join [lrange [split $slew_text \n] 0 12] \n]

# ROW
set row [list [file tail $database] $parasitics $mode [join $corners +] $setup $setup_tns $hold $hold_tns $slew_pins]
puts "correlate: [join $row { }]"
set channel [open $row_file.tmp w]
puts $channel [join $row \t]
close $channel
file rename -force $row_file.tmp $row_file
