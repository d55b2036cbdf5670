source [file dirname [info script]]/check_common.tcl
set block [require_block flow_faults]
set folder [flow_env FLOW_FAULT_DIR]
file mkdir $folder
set wanted [flow_env FLOW_FAULT]

# One fault a session, made on the placed database and written for one check.
proc fault {name body} {
    if {$name ne $::wanted} return
    uplevel 1 $body
    write_db $::folder/$name.odb
    puts "fault $name written"
}
proc first_inst {pattern} {
    foreach inst [[flow_block] getInsts] {
        if {[string match $pattern [plain_name [$inst getName]]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}
proc move_pin {name x y layer} {
    set bterm [[flow_block] findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    foreach box [$bpin getBoxes] {
        odb::dbBox_destroy $box
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbBox_create $bpin $tech_layer [dbu $x] [dbu $y] [dbu [expr {$x + 0.024}]] [dbu [expr {$y + 0.3}]]
}

fault flipped_macro {
    set ram [first_inst {*u_msg_mem.g_macro\[2\].u_ram}]
    $ram setPlacementStatus PLACED
    $ram setOrient R0
    $ram setPlacementStatus FIRM
}

fault pin_on_wrong_edge {
    move_pin "s_smp_tdata\[0\]" 60.012 0 M5
}

fault pin_above_m7 {
    lassign [block_property outline] die_x1 die_y1
    move_pin {scan_en} 20.012 [expr {$die_y1 - 0.3}] M8
}

fault cell_in_notch {
    lassign [block_property outline] die_x1 die_y1 die_notch_x die_notch_y
    set inst [first_inst {*_reg}]
    $inst setLocation [dbu [expr {$die_notch_x + 10}]] [dbu [expr {$die_notch_y + 10}]]
}

fault register_out_of_band {
    set inst [first_inst {*g_lane\[3\].*_reg}]
    lassign [dict get [slice_bands] 3] x0 y0 x1 y1
    $inst setLocation [dbu [expr {$x1 + 20}]] [dbu $y0]
}

fault slvt_heavy {
    set db [ord::get_db]
    set cells [std_cells]
    set count [expr {int(0.3 * [llength $cells]) + 1}]
    set swapped 0
    foreach inst $cells {
        if {$swapped >= $count} break
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} slvt]} continue
        set master [$db findMaster $slvt]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
            incr swapped
        }
    }
}

fault broken_chain {
    set inst [first_inst {*_reg}]
    foreach candidate [[flow_block] getInsts] {
        if {[string match SDFH* [[$candidate getMaster] getName]]} {
            [$candidate findITerm SI] disconnect
            break
        }
    }
}

fault ungated_scan_out {
    set gate [[flow_block] findInst scan_out_gate_3]
    set chain_end [[$gate findITerm A] getNet]
    set gated [[$gate findITerm Y] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $chain_end
        }
    }
    odb::dbInst_destroy $gate
}

fault open_supply {
    set inst [lindex [std_cells] 0]
    [$inst findITerm VDD] disconnect
}

fault cells_removed {
    foreach inst [std_cells] {
        odb::dbInst_destroy $inst
    }
}
