# RESTITCHING
# Once the tree is built, each chain keeps its flops but is reordered by clock arrival,
# latest first, in buckets of bucket_ps, and by location within a bucket. A shift then
# never passes from an early-clocked flop to a later one by more than the bucket, so
# the chains need no hold buffers for the tree's skew.
proc scan_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            return [list flop $inst]
        }
        if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            return [list end $inst]
        }
        if {[string match BUF* $master] && $depth < 32} {
            set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc scan_trace {chain} {
    set block [flow_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[llength $flops] < 100000} {
        lassign [scan_next $net] kind inst
        if {$kind eq "end"} {
            return $flops
        }
        if {$kind ne "flop"} {
            error "scan: chain $chain breaks after [llength $flops] flops"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    error "scan: chain $chain does not end"
}

proc remove_unloaded_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[flow_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc scan_restitch {chains bucket_ps strip} {
    set block [flow_block]
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [scan_trace $chain]
        set first_net [[[lindex $flops 0] findITerm SI] getNet]
        set latest 0.0
        foreach flop $flops {
            set arrival($flop) [pin_arrival [sta_pin [$flop findITerm CLK]]]
            set latest [expr {max($latest, $arrival($flop))}]
        }
        set buckets [dict create]
        foreach flop $flops {
            dict lappend buckets [expr {int(($latest - $arrival($flop)) / $bucket_ps)}] $flop
        }
        set ordered {}
        foreach bucket [lsort -integer [dict keys $buckets]] {
            lappend ordered {*}[serpentine [dict get $buckets $bucket] $strip]
        }
        foreach flop $flops {
            [$flop findITerm SI] disconnect
        }
        set previous $first_net
        foreach flop $ordered {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_[plain_name [$flop getName]]]
                $output connect $previous
            }
        }
        [[$block findInst scan_out_gate_$chain] findITerm A] connect $previous
        lappend report $chain [dict size $buckets]
    }
    return [list $report [remove_unloaded_buffers]]
}
