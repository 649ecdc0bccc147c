# Global route, repair on its parasitics, and the congestion report

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_upper_layer_rc
unset_dont_use $tree_cells
set_propagated_clock [all_clocks]
set report $build/4_groute

# Routes
# A route that keeps overflow is written all the same, for the congestion map, and
# marked as such; detailed routing refuses it.
set overflow 0
if {[catch {global_route -congestion_report_file $report.congestion_regions.rpt -verbose} message]} {
    puts "global route left overflow: $message"
    set overflow 1
    global_route -allow_congestion -congestion_report_file $report.congestion_regions.rpt -verbose
}

# Repair on routed estimates, after the clocks and partitions are levelled again on them
estimate_parasitics -global_routing
global_route -start_incremental
if {[info exists balanced_clocks]} {
    set balance_stage route
    source flow/clock_balance.tcl
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {global_route -end_incremental} message]} {
    puts "global route after repair left overflow: $message"
    set overflow 1
}
check_placement -verbose
global_connect

write_db $build/4_groute.odb
write_def $build/4_groute.def

# Places that detailed routing may not fill, as markers for the congestion picture,
# where the layout hook gives such a check
if {[info commands crowded_places] ne ""} {
    if {![crowded_places $report.crowded.rpt]} {
        puts "the router's check finds places that may not route clean; see $report.crowded.rpt"
    }
} else {
    puts "no check of crowded places in this layout tool; $report.crowded.rpt not written"
}

# Reports
estimate_parasitics -global_routing
report_design_area > $report.area.rpt
report_worst_slack -max > $report.timing.rpt
report_tns -max >> $report.timing.rpt
report_worst_slack -min >> $report.timing.rpt
report_tns -min >> $report.timing.rpt
foreach timing_corner $timing_corners {
    report_check_types -scenes $timing_corner -max_delay -min_delay >> $report.timing.rpt
}
report_clock_skew >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack >> $report.timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
set slvt [write_vt_report $block $report.vt.rpt]
if {$slvt >= 32.0} {
    error [format "SLVT is %.1f%% of the cells, at or over 32%%" $slvt]
}

set channel [open $report.overflow w]
puts $channel $overflow
close $channel
