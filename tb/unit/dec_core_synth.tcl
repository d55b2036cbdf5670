yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7
set lib build/dec/lib
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 32}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dec_core"}]
set out build/dec/synth_$top
set cells [glob $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_*.lib]
set seq [glob $lib/asap7sc7p5t_SEQ_RVT_SS_*.lib]

foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x256} {
  read_liberty -lib $kit/lib/NLDM/$macro.lib
}
read_liberty -lib {*}$seq

set parameters {}
if {$top ne "lane" && $top ne "box_plus"} {
  set parameters [list -G LANES=$lanes]
}
read_slang --top $top {*}$parameters \
  rtl/dec_core.sv rtl/dec_ctrl.sv rtl/lane.sv rtl/shifter.sv rtl/box_plus.sv \
  rtl/msg_mem.sv rtl/post_mem.sv rtl/deg1_mem.sv rtl/clock_gate.sv

hierarchy -check -top $top
synth -top $top -flatten
chformal -remove

# MAPPING
dfflibmap -liberty {*}$seq -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*
set liberty_args {}
foreach file $cells {
  lappend liberty_args -liberty $file
}
abc {*}$liberty_args -dont_use *x1p* -dont_use *xp*
opt_clean -purge
autoname
tee -q -o $out.stat stat {*}$liberty_args -liberty {*}$seq
write_verilog -noattr $out.v
