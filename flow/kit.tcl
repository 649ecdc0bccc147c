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
proc liberty_for {corner} {
    global vt_flavours macro_masters block_views lib_dir
    set files {}
    foreach vt $vt_flavours {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
        }
    }
    foreach master $macro_masters {
        if {[info exists block_views($master)]} {
            lappend files [format $block_views($master) $corner]
        } else {
            lappend files $lib_dir/$master.lib
        }
    }
    return $files
}
set liberty_files [liberty_for $corner]

# Several corners in one session
# A stage that repairs hold sets timing_corners before it opens the design. The corners
# must be named before the first library is read, so the libraries are read here, each
# under its corner, and the plain list is left empty.
if {[info exists timing_corners] && [llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach timing_corner $timing_corners {
        foreach lib [liberty_for $timing_corner] {
            read_liberty -corner $timing_corner $lib
        }
    }
    set liberty_files {}
}

# Constraints for timing views, without driving cells or derates
# write_timing_model counts a port's driving cell into every arc of the view, so the top
# would read the driver twice. The same holds for the derates, which the top's constraints
# put on the partition's arcs again; with them in the view, its clock tree paths also
# spread to the early and late extremes, and the top's tree, which balances against the
# latest, clocked its registers after the partitions' own. The views are written from a
# copy without those lines.
if {[info exists timing_model_views] && $timing_model_views && [info exists build]} {
    set channel [open $sdc_file]
    set lines [split [read $channel] \n]
    close $channel
    file mkdir $build/views
    set sdc_file $build/views/[file rootname [file tail $sdc_file]]_undriven.sdc
    set channel [open $sdc_file w]
    foreach line $lines {
        if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
            puts $channel $line
        }
    }
    close $channel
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

# Cells freed once the tree is built
# Larger clock gates let the tree drive a gate's registers from fewer levels behind it,
# so the gate is clocked later and its enable gets more of the cycle. Hold repair gets
# the delay cells unless the level's settings bar them.
set tree_cells {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
if {![info exists hold_delay_cells] || $hold_delay_cells} {
    lappend tree_cells HB*
}

# Clock tree buffers
# Low-Vt buffers shorten the trees' insertion delay. Ports count from the mean register
# arrival, and the 5% derates on early and late clock paths cost every port path, and
# every path between branches of the tree, a tenth of the latency they do not share.
set clock_buffers {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

# Primary flavour cells
set primary_tag [dict get $vt_tags [lindex $vt_flavours 0]]
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set clock_gate_cell ICGx1_ASAP7_75t_R
set buffer_cell BUFx4_ASAP7_75t_$primary_tag

# The platform gives M8 and M9 no resistance, which stops drop analysis and leaves the
# top's straps free in estimates. These follow the extraction rules.
proc set_upper_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Threshold voltage mix, by cell count, without macros, taps and fill
proc write_vt_report {block file_name} {
    set counts [dict create RVT 0 LVT 0 SLVT 0]
    set total 0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        incr total
        foreach {vt tag} {SLVT SL LVT L RVT R} {
            if {[string match *_75t_$tag [$master getName]]} {
                dict incr counts $vt
                break
            }
        }
    }
    set channel [open $file_name w]
    dict for {vt count} $counts {
        puts $channel [format "%-5s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
    close $channel
    return [expr {100.0 * [dict get $counts SLVT] / $total}]
}

# Markers in a router's report; the report is read, since the check returns no count
proc count_markers {file_name} {
    set channel [open $file_name]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
