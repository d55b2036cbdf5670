# Clock-tree probe for the equal-delay tree (runs/clock_tree_equal.rst). Runs the tree stage's
# build_clock_trees (flow/lib/clock_tree.tcl, with the settings of flow/ldpc_dec/backend.tcl)
# on a placed database, SRAM taps included, and prints on placement estimates, at the corner
# of PROBE_CORNER (slow by default): the registers' clock arrivals by clock, sink kind and
# module, under each node of the first two levels of the clk tree, the tree paths of the
# latest and earliest register, the SRAM leads and the worst slew at a tree pin.
# PROBE_VARIANT names a Tcl file sourced after the flow's settings and procedures, which may
# redefine either and may define probe_after_read, run once the database is read. Nothing is
# written back.
#
#   FLOW_ROOT=$PWD PROBE_DB=build/flow/place/ldpc_dec.odb FLOW_STAGE=cts FLOW_STAGE_DIR=/tmp/probe \
#     openroad -no_init -no_splash -threads 2 -exit runs/clock_tree_equal/probe.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/clock_tree.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl
if {[info exists ::env(PROBE_VARIANT)] && $::env(PROBE_VARIANT) ne ""} { source $::env(PROBE_VARIANT) }
read_db $::env(PROBE_DB)
if {[info procs probe_after_read] ne ""} { probe_after_read }
flow_dont_use
flow_read_sdc impl
flow_set_rc
set block [flow_block]
set start [clock seconds]
puts "PROBE [build_clock_trees]"
puts "PROBE built in [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "slow"}]
proc arr {pin} { get_property $pin arrival_max_rise }
proc summary {label vals} {
    set s 0; foreach v $vals {set s [expr {$s+$v}]}
    format "%-26s n %5d min %6.1f mean %6.1f max %6.1f spread %5.1f" $label [llength $vals] \
        [tcl::mathfunc::min {*}$vals] [expr {$s/[llength $vals]}] [tcl::mathfunc::max {*}$vals] \
        [expr {[tcl::mathfunc::max {*}$vals]-[tcl::mathfunc::min {*}$vals]}]
}
foreach clock {clk clk_reg} {
    set regs {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set drv [[[$iterm getNet] getFirstOutput] getInst]
        set kind [expr {[is_clock_gate $drv] ? "gated" : "free"}]
        lappend regs [list [get_full_name $pin] [arr $pin] $kind [[$drv getMaster] getName]]
    }
    set regs [lsort -real -index 1 $regs]
    puts "RESULT [summary $clock [lmap r $regs {lindex $r 1}]] latest [lindex $regs end 0] earliest [lindex $regs 0 0]"
    set n [llength $regs]
    puts "  percentiles [join [lmap q {0.001 0.01 0.05 0.5 0.95 0.99 0.999} {format "%s%%:%.1f" [expr {$q * 100}] [lindex $regs [expr {int($q * ($n - 1))}] 1]}] { }]"
    set k {}
    foreach r $regs { dict lappend k "[lindex $r 2] [string map {_ASAP7_75t_L {} _ASAP7_75t_R {}} [lindex $r 3]]" [lindex $r 1] }
    foreach kind [lsort [dict keys $k]] { puts "  [summary $kind [dict get $k $kind]]" }
    set g {}
    foreach r $regs { dict lappend g [lindex [split [lindex $r 0] .] 0][expr {[string match *g_lane* [lindex $r 0]] ? ".lane" : ""}] [lindex $r 1] }
    foreach kind [lsort [dict keys $g]] { puts "  grp [summary $kind [dict get $g $kind]]" }
}
# Worst slew at any pin of either tree: every load pin of a net driven by a tree cell or port.
set worst 0; set worst_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set s [get_property [sta_pin $iterm] slew_max]
        if {[string is double -strict $s] && $s > $worst} { set worst $s; set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
}
puts [format "SLEW worst %.1f ps at %s" $worst $worst_pin]
set masters {}
set n 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_clk* [$inst getName]] || [is_clock_gate $inst]} {incr n; dict incr masters [string map {_ASAP7_75t_L {} _ASAP7_75t_R {}} [[$inst getMaster] getName]]}
}
puts "CELLS tree cells $n: [lsort -stride 2 -index 0 $masters]"
foreach row [macro_tap_report $::macro_clocks] { puts [format "LEAD %-40s %-28s arrival %8.1f mean %8.1f lead %8.1f" {*}$row] }
proc trace {pinname} {
  set iterm [sta::sta_to_db_pin [get_pins $pinname]]
  set line ""
  for {set i 0} {$i < 30} {incr i} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} break
    if {[$net getFirstOutput] eq "NULL"} break
    set drv [[$net getFirstOutput] getInst]
    set in [expr {[is_clock_gate $drv] ? "CLK" : "A"}]
    set out [expr {[is_clock_gate $drv] ? "GCLK" : "Y"}]
    set p [get_pins [$drv getName]/$out]
    lassign [iterm_center [$drv findITerm $out]] x y
    set line "[format {%s %s@%.0f,%.0f:%.0f/%.0f} [$drv getName] [string map {_ASAP7_75t_L {} _ASAP7_75t_R {}} [[$drv getMaster] getName]] $x $y [get_property $p arrival_max_rise] [get_property $p slew_max_rise]]\n $line"
    set iterm [$drv findITerm $in]
  }
  lassign [iterm_center [sta::sta_to_db_pin [get_pins $pinname]]] x y
  puts "TRACE $pinname @[format %.0f,%.0f $x $y] [format %.1f [get_property [get_pins $pinname] arrival_max_rise]]\n $line"
}
set all {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend all [list [get_full_name $pin] [arr $pin]]
}
set all [lsort -real -index 1 $all]
trace [lindex $all end 0]
trace [lindex $all 0 0]
proc ancestors {iterm} {
  set names {}
  for {set i 0} {$i < 40} {incr i} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set out [$net getFirstOutput]
    if {$out eq "NULL"} break
    set drv [$out getInst]
    if {[regexp {^clkbuf_clk_(H\d+_\d+)$} [$drv getName] -> node]} { lappend names $node }
    set iterm [$drv findITerm [expr {[is_clock_gate $drv] ? "CLK" : "A"}]]
  }
  return $names
}
set byn {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set a [arr $pin]
  foreach node [ancestors $iterm] { if {[string match H1_* $node] || [string match H2_* $node]} { dict lappend byn $node $a } }
}
foreach node [lsort -dictionary [dict keys $byn]] {
  set inst [[flow_block] findInst clkbuf_clk_$node]
  lassign [iterm_center [$inst findITerm A]] x y
  puts [format "NODE %-8s @%3.0f,%3.0f in %5.1f %s" $node $x $y [get_property [get_pins clkbuf_clk_$node/A] arrival_max_rise] [summary "" [dict get $byn $node]]]
}
