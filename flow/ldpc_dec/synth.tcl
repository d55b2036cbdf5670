source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/config.tcl
set out $::env(FLOW_STAGE_DIR)
file mkdir $out/lib

# LIBERTY
# Run-time copies without gzip, since dfflibmap and ABC read plain files.
set cell_libs {}
foreach lib [kit_cell_libs SS $synth_vts] {
    set plain $out/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $plain
    } else {
        file copy -force $lib $plain
    }
    lappend cell_libs $plain
}
set seq_lib [lsearch -inline $cell_libs *SEQ*]
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
    yosys read_liberty -lib -overwrite $lib
}
# The RTL instantiates clock gates and synchronizer flops of any flavour.
foreach vt {R SL} {
    yosys read_liberty -lib -overwrite [lindex [kit_cell_libs SS $vt] end]
}
foreach master $macro_masters {
    yosys read_liberty -lib $kit_dir/lib/NLDM/$master.lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ELABORATION
yosys read_slang -top $design -G LANES=$lanes {*}$::env(FLOW_RTL)
yosys hierarchy -check -top $design
yosys synth -top $design -booth -run :fine
yosys tee -q -o $out/modules.rpt stat

# FLATTEN AND MAP
# Assertions and prints belong to simulation.
yosys chformal -remove
yosys delete t:\$print
yosys flatten
# Kogge-Stone carry trees in place of ripple carries, for the 1 GHz clock at SS.
yosys synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
# Plain opt_clean keeps the RTL names of registers that drive output ports, which
# rename needs; with -purge every bit of such a port would name its flop alike.
yosys opt_clean
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt -purge

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $synth_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
yosys abc -D $synth_period_ps -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
# Output ports that would alias another net get a buffer, so that every port keeps a
# net of its own in OpenROAD.
yosys insbuf -buf {*}$synth_buffer o:*
yosys opt_clean -purge

# REPORTS
yosys tee -q -o $out/check.rpt check -mapped
set stat_libs $lib_args
foreach lib [concat [lmap vt {R SL} {lindex [kit_cell_libs SS $vt] end}] [lmap m $macro_masters {string cat $kit_dir/lib/NLDM/$m.lib}]] {
    lappend stat_libs -liberty $lib
}
yosys tee -q -o $out/area.rpt stat {*}$stat_libs
yosys write_verilog -noattr -noexpr -nohex -nodec $out/$design.v.tmp

# Other net aliases stay as assign statements, which OpenROAD reads, rather than as
# buffers. Yosys writes them in an order that changes from run to run, so they are sorted to
# keep the netlist, and the placement made from it, repeatable.
set channel [open $out/$design.v.tmp]
set lines [split [read -nonewline $channel] \n]
close $channel
set aliases [lsort [lsearch -all -inline -glob $lines {  assign *}]]
set lines [lsearch -all -inline -not -glob $lines {  assign *}]
set end [lsearch -exact $lines endmodule]
set channel [open $out/$design.v.tmp w]
puts $channel [join [concat [lrange $lines 0 [expr {$end - 1}]] $aliases [lrange $lines $end end]] \n]
close $channel
file rename -force $out/$design.v.tmp $out/$design.v
