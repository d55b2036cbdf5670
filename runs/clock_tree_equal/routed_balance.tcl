# Routed-balance probe (runs/clock_tree_equal.rst): the tree stage's balance run again on a
# routed database with extracted parasitics, wires left as routed. Prints the clk registers'
# earliest and latest arrival at SS before, after the balance, and after reading the same
# extraction again (a check that the resized cells kept their nets' parasitics). Nothing is
# written back.
#
#   FLOW_ROOT=$PWD PROBE_DB=<build>/flow/eco/ldpc_dec.odb FLOW_STAGE=route FLOW_STAGE_DIR=/tmp/rb \
#     openroad -no_init -no_splash -threads 4 -exit runs/clock_tree_equal/routed_balance.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/clock_tree.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl
read_db $::env(PROBE_DB)
flow_dont_use
set ::clock_tree_built 1
flow_read_sdc impl
set spef [flow_env FLOW_STAGE_DIR]/routed_balance.spef
extract_spef $spef
read_spef_all_corners $spef
flow_read_sdc impl
read_spef_all_corners $spef
proc spread_of {port} {
    lassign [clock_tree_cells $port] order children below
    set pins [dict get $below [lindex $order 0]]
    set early 1e9; set late -1e9
    foreach pin $pins {
        set a [pin_arrival $pin]
        set early [expr {min($early, $a)}]; set late [expr {max($late, $a)}]
    }
    return [format "earliest %.1f latest %.1f skew %.1f" $early $late [expr {$late - $early}]]
}
puts "ROUTED before: clk [spread_of clk]"
# Resizing keeps the routed wires: no estimate replaces the extracted parasitics.
proc resize_tree_cell {inst master} {
    replace_cell [get_cells [$inst getName]] $master
}
rename estimate_parasitics flow_estimate_parasitics
proc estimate_parasitics {args} {}
set result [balance_clock_tree clk $cts_balance_masters $cts_balance_tolerance $cts_balance_slew $cts_balance_passes]
puts "ROUTED balance: $result"
puts "ROUTED after: clk [spread_of clk]"
read_spef_all_corners $spef
puts "ROUTED after reading the extraction again: clk [spread_of clk]"
