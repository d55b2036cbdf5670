# Clock-tree probe (runs/clock_tree_probe.rst). Builds the tree stage's clock trees on a
# placed database exactly as flow/ldpc_dec/cts.tcl does, up to the SRAM taps, and prints the
# registers' clock arrivals at the slow corner on placement estimates: by sink kind, by
# module, under each level-1 and level-2 node of the clk H-tree, and the tree paths of the
# latest, earliest and median register. PROBE_VARIANT names a Tcl file sourced after the
# flow's settings and procedures, which may redefine either. Nothing is written back.
#
#   FLOW_ROOT=$PWD PROBE_DB=build/flow/place/ldpc_dec.odb PROBE_VARIANT=runs/clock_tree_probe/route_around.tcl \
#     FLOW_STAGE=cts FLOW_STAGE_DIR=/tmp/probe openroad -no_init -no_splash -threads 2 -exit runs/clock_tree_probe/probe.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/clock_tree.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl
if {[info exists ::env(PROBE_VARIANT)] && $::env(PROBE_VARIANT) ne ""} { source $::env(PROBE_VARIANT) }
read_db $::env(PROBE_DB)
flow_dont_use
flow_read_sdc impl
flow_set_rc
set block [flow_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}
set clones [clone_clock_gates $cts_gate_cluster $cts_cluster_diameter]
set resized [size_clock_gates $cts_gate_sizes $cts_gate_wire_per_load]
set clk_tree [build_htree clk [clock_tree_sinks clk $cts_sink_buffer $cts_cluster_size $cts_cluster_diameter] $cts_htree $cts_segment]
set clk_reg_tree [build_htree clk_reg [clock_tree_sinks clk_reg $cts_sink_buffer $cts_cluster_size $cts_cluster_diameter] $cts_reg_htree $cts_segment]
puts "tree: $clk_tree / $clk_reg_tree"
set ::clock_tree_built 1
flow_read_sdc impl
estimate_parasitics -placement
macro_clock_taps $macro_clocks $cts_tap_repeater $cts_macro_buffer $cts_tap_repeaters $cts_macro_lead $cts_tap_passes
estimate_parasitics -placement
foreach clock {clk clk_reg} {
  set regs {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set drv [[[$iterm getNet] getFirstOutput] getInst]
    set kind [expr {[is_clock_gate $drv] ? [[$drv getMaster] getName] : "free"}]
    set a [pin_arrival $pin]
    lappend regs [list [get_full_name $pin] $a $kind [get_property $pin slew_max_rise]]
  }
  set regs [lsort -real -index 1 $regs]
  set sum 0; foreach r $regs {set sum [expr {$sum+[lindex $r 1]}]}
  set mean [expr {$sum/[llength $regs]}]
  puts [format "RESULT %s registers %d mean %.1f min %.1f (%s) max %.1f (%s) skew %.1f" $clock [llength $regs] $mean [lindex $regs 0 1] [lindex $regs 0 0] [lindex $regs end 1] [lindex $regs end 0] [expr {[lindex $regs end 1]-[lindex $regs 0 1]}]]
  set k {}
  foreach r $regs { dict lappend k [lindex $r 2] [lindex $r 1] }
  dict for {kind vals} $k {
    set s 0; foreach v $vals {set s [expr {$s+$v}]}
    puts [format "  %-20s n %5d min %.1f mean %.1f max %.1f" $kind [llength $vals] [tcl::mathfunc::min {*}$vals] [expr {$s/[llength $vals]}] [tcl::mathfunc::max {*}$vals]]
  }
  set g {}
  foreach r $regs { dict lappend g [lindex [split [lindex $r 0] .] 0][expr {[string match *g_lane* [lindex $r 0]] ? ".lane" : ""}] [lindex $r 1] }
  dict for {kind vals} $g {
    set s 0; foreach v $vals {set s [expr {$s+$v}]}
    puts [format "  grp %-24s n %5d min %.1f mean %.1f max %.1f" $kind [llength $vals] [tcl::mathfunc::min {*}$vals] [expr {$s/[llength $vals]}] [tcl::mathfunc::max {*}$vals]]
  }
  set maxslew 0; foreach r $regs { set maxslew [expr {max($maxslew, [lindex $r 3])}] }
  puts [format "  max clock-pin slew %.1f ps" $maxslew]
}
set masters {}
set n 0
foreach inst [$block getInsts] { if {[string match clkbuf_clk* [$inst getName]]} {incr n; dict incr masters [[$inst getMaster] getName]} }
puts "clk buffers $n: $masters"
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
    set line "[format {%s %s@%.0f,%.0f:%.0f/%.0f} [$drv getName] [[$drv getMaster] getName] $x $y [get_property $p arrival_max_rise] [get_property $p slew_max_rise]]\n $line"
    set iterm [$drv findITerm $in]
  }
  lassign [iterm_center [sta::sta_to_db_pin [get_pins $pinname]]] x y
  puts "TRACE $pinname @[format %.0f,%.0f $x $y] [format %.1f [get_property [get_pins $pinname] arrival_max_rise]]\n $line"
}
set all {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend all [list [get_full_name $pin] [pin_arrival $pin]]
}
set all [lsort -real -index 1 $all]
trace [lindex $all end 0]
trace [lindex $all 0 0]
trace [lindex $all [expr {[llength $all]/2}] 0]
# Registers grouped by the H-tree node of each level that they hang below.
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
  set a [pin_arrival $pin]
  foreach node [ancestors $iterm] { if {[string match H1_* $node] || [string match H2_* $node]} { dict lappend byn $node $a } }
}
foreach node [lsort -dictionary [dict keys $byn]] {
  set vals [dict get $byn $node]
  set s 0; foreach v $vals {set s [expr {$s+$v}]}
  set inst [[flow_block] findInst clkbuf_clk_$node]
  lassign [iterm_center [$inst findITerm A]] x y
  puts [format "NODE %-8s @%3.0f,%3.0f in %.0f n %5d min %.1f mean %.1f max %.1f spread %.1f" $node $x $y [get_property [get_pins clkbuf_clk_$node/A] arrival_max_rise] [llength $vals] [tcl::mathfunc::min {*}$vals] [expr {$s/[llength $vals]}] [tcl::mathfunc::max {*}$vals] [expr {[tcl::mathfunc::max {*}$vals]-[tcl::mathfunc::min {*}$vals]}]]
}
