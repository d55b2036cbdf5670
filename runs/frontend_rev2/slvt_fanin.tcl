# Sorts a design's SLVT cells by whether they lie in the fan-in of the 12 registers that the
# front end's clock gate drives (u_smp_in.samples and u_fe_oct.q_work), following each cell's
# output through combinational cells and buffers to the register or macro pins it reaches.
# Usage: DB=<design .odb> openroad -no_init -no_splash -exit runs/frontend_rev2/slvt_fanin.tcl
# Prints "SLVT <total>", then "KIND <name prefix> <0|1> <count>" (1: reaches those registers).
if {![info exists ::env(DB)]} {
    error "slvt_fanin: set DB to a design database"
}
read_db $::env(DB)
proc is_sequential {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}
proc reached_registers {inst depth} {
    if {$depth > 80} {
        error "slvt_fanin: a path from [$inst getName] is deeper than 80 cells"
    }
    set out {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} {
                continue
            }
            set sink_inst [$sink getInst]
            if {[is_sequential $sink_inst] || [[$sink_inst getMaster] getType] eq "BLOCK"} {
                lappend out [$sink_inst getName]
            } else {
                set out [concat $out [reached_registers $sink_inst [expr {$depth + 1}]]]
            }
        }
    }
    return [lsort -unique $out]
}
set total 0
array set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        continue
    }
    incr total
    regsub {[0-9]+$} [$inst getName] "" prefix
    if {[string match _* $prefix]} {
        set prefix "synthesis"
    }
    set reached [reached_registers $inst 0]
    set front [expr {[lsearch -glob $reached {u_smp_in.samples*}] >= 0
                     || [lsearch -glob $reached {u_fe_oct.q_work*}] >= 0}]
    incr kinds($prefix,$front)
}
puts "SLVT $total"
foreach key [lsort [array names kinds]] {
    lassign [split $key ,] prefix front
    puts "KIND $prefix $front $kinds($key)"
}
