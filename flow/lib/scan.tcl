# CLOCK DOMAINS
# Walks a clock pin back through gates and buffers to its port.
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc register_domain {inst} {
    return [clock_port_of [$inst findITerm CLK]]
}

# SCAN REPLACEMENT
# ASAP7 scan flops differ from DFFHQN only by SE and SI, but odb cannot swap masters
# with extra pins, so each flop is rebuilt under its own name. SE and SI stay open
# until stitching, which keeps the 20,000-load enable out of global placement.
proc scan_swap {exclude} {
    set block [flow_block]
    set db [ord::get_db]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
        set name [$inst getName]
        set plain [plain_name $name]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $plain]} {
                set skip 1
            }
        }
        if {$skip || [is_crossing_stage $inst]} {
            lappend kept $plain
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        incr swapped
    }
    return [list $swapped $kept]
}

# A flop whose data comes straight from a register of another clock is the first stage
# of a synchronizer, and stays out of the chains.
proc is_crossing_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {![is_register $source]} {
        return 0
    }
    return [expr {[register_domain $source] ne [register_domain $inst]}]
}

# STITCHING
# Flops are ordered along a serpentine of horizontal strips from the north edge down
# and cut into chains of equal length, so each chain covers one compact area.
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-int(floor([um $y] / $strip))}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [flow_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc scan_buffer {name master input output near} {
    set inst [odb::dbInst_create [flow_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# Ports already buffered by buffer_ports keep their buffer: the scan-in buffer drives the
# first SI, and the scan-out buffer is moved from its tie to the last flop.
proc port_buffer {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

proc scan_stitch {chains buffer and_gate scan_en} {
    set block [flow_block]
    set master [[ord::get_db] findMaster $buffer]
    set and_master [[ord::get_db] findMaster $and_gate]
    set enable [port_net [$block findBTerm $scan_en]]
    set enable_buffer [port_buffer $enable]
    if {$enable_buffer ne ""} {
        set enable [[$enable_buffer findITerm Y] getNet]
    }
    set report {}
    foreach {chain flops} $chains {
        set in_net [port_net [$block findBTerm "scan_in\[$chain\]"]]
        set out_net [port_net [$block findBTerm "scan_out\[$chain\]"]]
        set in_buffer [port_buffer $in_net]
        if {$in_buffer eq ""} {
            set previous [odb::dbNet_create $block scan_in_buffered_$chain]
            scan_buffer scan_in_buffer_$chain $master $in_net $previous [lindex $flops 0]
        } else {
            set previous [[$in_buffer findITerm Y] getNet]
        }
        foreach flop $flops {
            [$flop findITerm SE] connect $enable
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_[plain_name [$flop getName]]]
                $output connect $previous
            }
        }
        # The chain's end reaches scan_out through an AND with scan_en, so the port is
        # held at 0 outside shift, as in the RTL, and the path from the last flop to the
        # port exists only in shift mode, where the period is 10 ns.
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $gated
        $gate setLocation {*}[[lindex $flops end] getLocation]
        $gate setPlacementStatus PLACED
        set out_buffer [port_buffer $out_net]
        if {$out_buffer eq ""} {
            foreach iterm [$out_net getITerms] {
                $iterm disconnect
            }
            scan_buffer scan_out_buffer_$chain $master $gated $out_net [lindex $flops end]
        } else {
            [$out_buffer findITerm A] connect $gated
        }
        lappend report $chain [llength $flops]
    }
    return $report
}

proc scan_chains {core_chains core_clock reg_chain reg_clock strip} {
    set core {}
    set register {}
    foreach inst [[flow_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [register_domain $inst]
        if {$domain eq $core_clock} {
            lappend core $inst
        } elseif {$domain eq $reg_clock} {
            lappend register $inst
        } else {
            error "scan: [plain_name [$inst getName]] is clocked from '$domain'"
        }
    }
    set ordered [serpentine $core $strip]
    set count [llength $ordered]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set end [expr {($chain + 1) * $count / $core_chains}]
        lappend chains $chain [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    lappend chains $reg_chain [serpentine $register $strip]
    return $chains
}
