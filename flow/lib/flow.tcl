source [file dirname [info script]]/kit.tcl

proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flow: environment variable $name is not set"
    }
    return $default
}

# VIEWS
# Corner names follow the sign-off roles: slow is SS, fast is FF.
proc flow_read_views {corners vts macros} {
    read_lef $::kit_tech_lef
    foreach lef [kit_cell_lefs $vts] {
        read_lef $lef
    }
    foreach master $macros {
        read_lef $::kit_dir/lef/$master.lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {slow SS fast FF typical TT} $corner]
        foreach lib [kit_cell_libs $kit_corner $vts] {
            read_liberty -corner $corner $lib
        }
        foreach master $macros {
            read_liberty -corner $corner $::kit_dir/lib/NLDM/$master.lib
        }
    }
}

proc flow_read_sdc {mode} {
    set ::sdc_mode $mode
    read_sdc $::env(FLOW_ROOT)/constraints/ldpc_dec.sdc
}

# Wire RC fitted to an extraction of a routed run (flow/ldpc_dec/rc.tcl, make rc-fit), in
# place of the kit's averages, which read setup 11 ps pessimistic and hold up to 29 ps
# optimistic at SS.
proc flow_set_rc {} {
    source $::env(FLOW_ROOT)/flow/ldpc_dec/rc.tcl
}

# The database is written under a temporary name and moved, so a stage that
# stops half way leaves no output for make to trust.
proc flow_save {name} {
    set path [flow_env FLOW_STAGE_DIR]/$name
    write_db $path.tmp
    file rename -force $path.tmp $path
}

proc flow_report {name body} {
    set path [flow_env FLOW_STAGE_DIR]/$name.rpt
    set channel [open $path w]
    puts $channel [uplevel 1 [list capture $body]]
    close $channel
}

# Runs a script of report commands and returns what they printed.
proc capture {body} {
    close [file tempfile path capture.txt]
    sta::redirect_file_begin $path
    set failed [catch {uplevel 1 $body} message]
    sta::redirect_file_end
    set channel [open $path]
    set text [read $channel]
    close $channel
    file delete $path
    if {$failed} {
        error $message
    }
    return $text
}

# Elapsed time in the log after each step, for the run records.
set ::flow_start [clock seconds]
proc flow_mark {step} {
    puts "flow: $step done at [expr {[clock seconds] - $::flow_start}] s"
}

proc flow_block {} {
    return [ord::get_db_block]
}

proc um {value} {
    return [expr {$value / double([[flow_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[flow_block] getDbUnitsPerMicron])}]
}

# Instance names in the database escape brackets; reports and checks use the plain form.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc block_property {name {value ""}} {
    set block [flow_block]
    set property [odb::dbStringProperty_find $block $name]
    if {$value eq ""} {
        if {$property eq "NULL"} {
            error "flow: the database has no property $name"
        }
        return [$property getValue]
    }
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block $name $value
    } else {
        $property setValue $value
    }
}

# TIMING BY UNIT
# A unit is the first level of a register's name, or the first two where the second is
# itself an instance (u_dec.u_dec_ctrl). Lanes count as one unit.
proc unit_of {pin_name} {
    set levels [split [plain_name $pin_name] ./]
    set unit [lindex $levels 0]
    if {[llength $levels] > 2 && [regexp {^(u|g)_} [lindex $levels 1]]} {
        append unit . [lindex $levels 1]
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

proc report_unit_slack {count} {
    set rows [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        set slack [$path_end slack]
        if {$slack >= 0} continue
        set path [$path_end path]
        set end [get_full_name [$path pin]]
        set start [get_full_name [[$path start_path] pin]]
        set key "[unit_of $start] -> [unit_of $end]"
        if {![dict exists $rows $key]} {
            dict set rows $key [list 0 $slack $start $end]
        }
        dict set rows $key [lreplace [dict get $rows $key] 0 0 [expr {[lindex [dict get $rows $key] 0] + 1}]]
    }
    puts [format "%-40s %8s %10s  %s" "from -> to" failing "worst ps" "worst path"]
    dict for {key row} $rows {
        lassign $row failing worst start end
        puts [format "%-40s %8d %10.1f  %s -> %s" $key $failing [expr {$worst * 1e12}] [plain_name $start] [plain_name $end]]
    }
    if {[dict size $rows] == 0} {
        puts "no failing endpoint among the worst $count"
    }
}

proc remove_unloaded_ties {} {
    foreach inst [[flow_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
        }
    }
}
