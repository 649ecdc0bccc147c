# Placement: global placement, scan stitching, repair and legalisation

source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement with the ports fixed
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow $place_keep_resize

# Port buffers, ahead of the chains, whose ends take buffers of their own
buffer_ports -inputs -outputs

source flow/scan_stitch.tcl

# Spare gates, where the level's settings ask for them
if {[info exists spare_cells] && $spare_cells} {
    source flow/spare_cells.tcl
}

# A port net that meets one buffer alone is kept as it is from here on. Setup
# repair had removed the buffer of one partition input and left the port on three
# gates, which sign-off refuses. Nets with more pins, such as the scan enable once
# the chains hang on it, are left to the repair below.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
        continue
    }
    set master [[[lindex $pins 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
        $net setDoNotTouch 1
    }
}

# Repair and legalisation
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at the slow corner; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
if {[info exists spare_instances]} {
    foreach instance $spare_instances {
        $instance setPlacementStatus FIRM
    }
}
check_placement -verbose
global_connect

write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog $build/2_place.v

# Reports
estimate_parasitics -placement
set report $build/2_place
report_design_area > $report.area.rpt
report_wns > $report.timing.rpt
report_tns >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack >> $report.timing.rpt
set paths [open $report.paths.rpt w]
close $paths
foreach {group pattern} $path_groups {
    set ends [get_pins -quiet -hierarchical $pattern]
    set paths [open $report.paths.rpt a]
    puts $paths "\n== $group: [llength $ends] ends match $pattern"
    close $paths
    if {[llength $ends] > 0} {
        report_checks -path_delay max -to $ends -group_path_count 3 >> $report.paths.rpt
    }
}
set macro_cells {}
foreach master $macro_masters {
    lappend macro_cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $master" *]
}
set macro_pins [get_pins -of_objects $macro_cells]
report_checks -path_delay max -from $macro_pins -group_path_count 3 >> $report.paths.rpt
report_checks -path_delay max -to $macro_pins -group_path_count 3 >> $report.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

# Threshold voltage mix, by cell count
set vt_counts [dict create RVT 0 LVT 0 SLVT 0]
set cell_count 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    foreach {vt tag} {SLVT SL LVT L RVT R} {
        if {[string match *_75t_$tag [$master getName]]} {
            dict incr vt_counts $vt
            break
        }
    }
}
set vt_report [open $report.vt.rpt w]
dict for {vt count} $vt_counts {
    puts $vt_report [format "%-5s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}
close $vt_report

# Congestion estimate
# The global routes go only into the report; the checkpoint above holds none.
global_route -allow_congestion -verbose -congestion_report_file $report.congestion_regions.rpt
