# Variant for runs/clock_tree_equal/probe.tcl: prints where clk_reg's port feed and first
# branch repeaters stand, with the slew at each input, after the flow's tree.
rename build_clock_trees flow_build_clock_trees
proc build_clock_trees {} {
    set line [flow_build_clock_trees]
    set bterm [[flow_block] findBTerm clk_reg]
    set box [$bterm getBBox]
    puts [format "FEED pin clk_reg at %.1f, %.1f" [um [$box xMin]] [um [$box yMin]]]
    foreach inst [[flow_block] getInsts] {
        if {![string match clkbuf_clk_reg_* [$inst getName]]} continue
        lassign [iterm_center [$inst findITerm A]] x y
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set from [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
        puts [format "FEED %-28s %-22s at %6.1f, %6.1f from %-28s slew %.1f" [$inst getName] \
            [[$inst getMaster] getName] $x $y $from [get_property [sta_pin [$inst findITerm A]] slew_max]]
    }
    return $line
}
