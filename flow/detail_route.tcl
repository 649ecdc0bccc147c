# Detailed route, then timing repair on extracted wires

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_upper_layer_rc
unset_dont_use $tree_cells
set_propagated_clock [all_clocks]
set report $build/5_route

# Only a global route without overflow goes on
set channel [open $build/4_groute.overflow]
set overflow [string trim [read $channel]]
close $channel
if {$overflow ne "0"} {
    error "the global route left overflow; mend the placement before detailed routing"
}

# Route
# The time limit stops a route that does not converge; what is left shows in the report.
set rules $platform_dir/rcx_patterns.rules
detailed_route -output_drc $report.drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Clock chains of the partitions and axi_clk, trimmed on extracted wires
# Extraction moves the top's mean register arrival further than the partitions' clock
# pins, and the copies apart by several ps.
if {[info exists balanced_clocks]} {
    extract_parasitics -ext_model_file $rules -for_timing
    set balance_stage routed
    source flow/clock_balance.tcl
}

# Repair on extracted wires, at both corners
# The layout tool's hook gives this step (routed_repair): it extracts, repairs and routes
# what changed, in rounds.
if {[info commands routed_repair] eq ""} {
    error "the layout hook gives no routed_repair for the repair after routing"
}
routed_repair $routed_hold_margin $rules $route_time_limit
detailed_route -check_only -output_drc $report.drc.rpt
set violations [count_markers $report.drc.rpt]
check_placement -verbose
global_connect

write_db $build/5_route.odb
write_def $build/5_route.def

# Reports
extract_parasitics -ext_model_file $rules -for_timing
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
puts "router violations: $violations"
if {$slvt >= 32.0} {
    error [format "SLVT is %.1f%% of the cells, at or over 32%%" $slvt]
}
