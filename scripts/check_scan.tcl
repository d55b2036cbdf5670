source [file dirname [info script]]/check_common.tcl
set block [require_block check_scan]
source $root/flow/ldpc_dec/config.tcl

# Chains are traced from scan_in to scan_out through SI pins. Repair buffers on a
# flop's output may sit between it and the next SI, so buffers are looked through. A
# chain ends at its port through an AND gate whose other input is scan_en; a port
# reached without that gate is reported as "port", through it as "gated_port".
proc scan_loads {net {depth 0} {gated 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [expr {$gated ? "gated_port" : "port"}] $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found flop $inst
        } elseif {[string match BUF* $master] && $depth < 32} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}] $gated]
        } elseif {[string match AND2* $master] && $pin eq "A" && !$gated
                  && [clock_port_of [$inst findITerm B]] eq "scan_en"} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}] 1]
        }
    }
    return $found
}

set chains [expr {$scan_core_chains + 1}]
set lengths {}
set stitched {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
        fail "chain $chain has no scan ports"
        continue
    }
    set domain [expr {$chain < $scan_core_chains ? "clk" : "clk_reg"}]
    set net [$in getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set stages [scan_loads $net]
        if {[llength $stages] != 2} {
            fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [plain_name [$last getName]]}]"
            break
        }
        lassign $stages kind inst
        if {$kind eq "port"} {
            fail "chain $chain reaches [$inst getName] without the AND gate on scan_en"
            break
        }
        if {$kind eq "gated_port"} {
            set ended [expr {$inst eq $out}]
            break
        }
        incr length
        set last $inst
        dict set stitched [$inst getName] $chain
        set name [plain_name [$inst getName]]
        if {[register_domain $inst] ne $domain} {
            fail "$name in chain $chain is clocked from [register_domain $inst], not $domain"
        }
        if {[clock_port_of [$inst findITerm SE]] ne "scan_en"} {
            fail "$name: SE is not driven from scan_en"
        }
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                fail "$name is a synchronizer stage in chain $chain"
            }
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length == 0} {
        fail "chain $chain holds no flop"
    }
    if {$last ne "" && [is_crossing_stage $last]} {
        fail "chain $chain ends on the synchronizer stage [plain_name [$last getName]]"
    }
    lappend lengths $length
}

# Every scan flop sits in exactly one chain.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
        fail "[plain_name [$inst getName]] is in no chain"
    }
}
set core [lrange $lengths 0 [expr {$scan_core_chains - 1}]]
if {[llength $core] == $scan_core_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
    if {$spread > 1} {
        fail "core chains differ by $spread flops"
    }
}
finish check_scan "$chains chains, lengths $lengths"
