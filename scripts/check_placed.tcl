source [file dirname [info script]]/check_common.tcl
source $root/flow/ldpc_dec/config.tcl
suppress_message STA 1212
foreach lib [kit_cell_libs SS {L R SL}] {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty $kit_dir/lib/NLDM/$master.lib
}
set block [require_block check_placed]
set mode [flow_env CHECK_MODE impl]

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing, fails.
set ::sdc_mode $mode
set sdc [flow_env CHECK_SDC $root/constraints/ldpc_dec.sdc]
if {[catch {capture [list read_sdc $sdc]} text]} {
    fail "read_sdc stopped: $text"
    set text ""
}
foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
        fail "sdc: [string trim $line]"
    }
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA stops the clock at a clock gate whose test enable is held at 1, so in shift
# mode the gated registers read as unclocked here; sign-off times them.
if {$mode ne "shift"} {
    set setup [string trim [capture {check_setup -verbose}]]
    if {$setup ne ""} {
        foreach line [lrange [split $setup \n] 0 20] {
            fail "check_setup: $line"
        }
    }
}

# SUPPLIES
# The grid does not depend on the mode, so it is checked with the impl constraints only.
if {$mode ne "impl"} {
    finish check_placed "mode $mode, [llength [$block getInsts]] instances"
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 20} {
                fail "[plain_name [$inst getName]]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {capture [list check_power_grid -net $net]} message]} {
        fail "check_power_grid $net: $message"
    }
}
finish check_placed "mode $mode, [llength [$block getInsts]] instances"
