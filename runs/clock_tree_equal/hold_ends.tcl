# Counts where the hold buffers of a database end: each chain of hold buffers (instances named
# hold*, as repair_timing -hold names them) is followed from its first buffer to the pins that
# it feeds, and those pins are counted by name (SI, D, ...). Reads the database only, no timing.
#   CHECK_DB=build/flow/final/ldpc_dec.odb \
#     openroad -no_init -no_splash -threads 1 -exit runs/clock_tree_equal/hold_ends.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "hold_ends: give CHECK_DB, an existing database"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
proc is_hold {inst} { string match hold* [$inst getName] }
set buffers 0
set chains 0
array set ends {}
array set lengths {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    # A chain starts at a hold buffer whose input is not driven by another hold buffer.
    set first 1
    foreach it [$inst getITerms] {
        if {![$it isInputSignal]} continue
        set net [$it getNet]
        if {$net eq "NULL"} continue
        foreach d [$net getITerms] {
            if {[$d isOutputSignal] && [is_hold [$d getInst]]} { set first 0 }
        }
    }
    if {!$first} continue
    incr chains
    # Breadth-first through the hold buffers of this chain.
    set queue [list $inst]
    set depth 0
    while {[llength $queue]} {
        incr depth
        set next {}
        foreach b $queue {
            foreach it [$b getITerms] {
                if {![$it isOutputSignal]} continue
                set net [$it getNet]
                if {$net eq "NULL"} continue
                foreach s [$net getITerms] {
                    if {![$s isInputSignal]} continue
                    set si [$s getInst]
                    if {[is_hold $si]} {
                        lappend next $si
                    } else {
                        set pin [[$s getMTerm] getName]
                        incr ends($pin)
                    }
                }
                foreach bt [$net getBTerms] { incr ends(port) }
            }
        }
        set queue $next
    }
    incr lengths($depth)
}
if {$buffers == 0} {
    puts "hold_ends: no instance named hold* in $::env(CHECK_DB)"
    exit 1
}
puts "hold_ends: $buffers hold buffers in $chains chains"
foreach pin [lsort [array names ends]] {
    puts [format "hold_ends: end pin %-6s %6d" $pin $ends($pin)]
}
foreach n [lsort -integer [array names lengths]] {
    puts [format "hold_ends: chains of %2d buffers %6d" $n $lengths($n)]
}
