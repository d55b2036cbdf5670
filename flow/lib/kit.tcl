# ASAP7 VIEWS
set kit_dir $::env(FLOW_HOME)/platforms/asap7

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# Vt tags are L, R and SL; corners are SS, TT and FF.
proc kit_cell_libs {corner vts} {
    set libs {}
    foreach vt $vts {
        set dir $::kit_dir/lib/NLDM
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
        }
        lappend libs $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $libs
}

proc kit_cell_lefs {vts} {
    set lefs {}
    foreach vt $vts {
        lappend lefs $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $lefs
}

proc kit_macro_views {masters} {
    set views {}
    foreach master $masters {
        lappend views $::kit_dir/lef/$master.lef $::kit_dir/lib/NLDM/$master.lib
    }
    return $views
}
