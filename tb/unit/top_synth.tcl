yosys -import

set lib build/rtl/lib
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 32}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "ldpc_dec"}]
set out build/rtl/synth_$top
set cells [glob $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_*.lib]
set seq [glob $lib/asap7sc7p5t_SEQ_RVT_SS_*.lib]

read_liberty -lib {*}$seq

# The decoder core is left as a black box, so the count covers the front end, the interfaces,
# the output packer and the wrappers only.
set sources {
  rtl/fe_add.sv rtl/fe_csa.sv
  rtl/ldpc_dec.sv rtl/frame_seq.sv rtl/smp_in.sv rtl/side_in.sv rtl/fe_mul.sv rtl/fe_oct.sv
  rtl/fe_norm.sv rtl/fe_scale.sv rtl/fe_pack.sv rtl/dec_out.sv rtl/reg_port.sv rtl/reg_file.sv
  rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_2ff.sv tb/unit/top_core_blackbox.sv
}
set parameters {}
if {$top in {ldpc_dec frame_seq side_in fe_pack dec_out reg_file}} {
  set parameters [list -G LANES=$lanes]
}
read_slang --top $top {*}$parameters {*}$sources

hierarchy -check -top $top
synth -top $top -flatten -booth

# MAPPING
dfflibmap -liberty {*}$seq -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*
set liberty_args {}
foreach file $cells {
  lappend liberty_args -liberty $file
}
abc -D 1000 {*}$liberty_args -dont_use *x1p* -dont_use *xp*
opt_clean -purge
autoname
tee -q -o $out.stat stat {*}$liberty_args -liberty {*}$seq
write_verilog -noattr $out.v

# The timing netlist drops the black box, which has no library view. Its pins are not timed.
delete t:dec_core
write_verilog -noattr $out.sta.v
