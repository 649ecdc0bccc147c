# ASAP7 views, shared by synthesis and layout; the slow corner unless CORNER names another

set platform_dir $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt tags as the cell names end
set vt_tags {RVT R LVT L SLVT SL}

# Liberty: every group of the first flavour (it gives the flops), then the others, then macros
set liberty_files {}
foreach vt $vt_flavours {
    lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        lappend liberty_files $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
}
foreach master $macro_masters {
    if {[info exists block_views($master)]} {
        lappend liberty_files [format $block_views($master) $corner]
    } else {
        lappend liberty_files $lib_dir/$master.lib
    }
}

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    if {[info exists block_lefs($master)]} {
        lappend macro_lefs $block_lefs($master)
    } else {
        lappend macro_lefs $lef_dir/$master.lef
    }
}

# Cells kept out of synthesis
# DFFHQx4 has no scan twin. Scan flops come in later by swap, and only the smallest clock gate is inferred.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
    ICGx1p* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Layout keeps the same bars but frees the scan flops it has swapped in
set layout_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHLx* DLLx* ICG*
}

# Primary flavour cells
set primary_tag [dict get $vt_tags [lindex $vt_flavours 0]]
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set clock_gate_cell ICGx1_ASAP7_75t_R
set buffer_cell BUFx4_ASAP7_75t_$primary_tag
