# The signed-off top timed and extracted again on the partition's views after the late change

# Nothing is written back to the database, so the top keeps its netlist, placement and
# wires. Negative slack is reported for sign-off to judge, and not repaired here.
set ::clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_upper_layer_rc
set_propagated_clock [all_clocks]
set report $build/final

# Views
write_def $build/final.def
write_verilog $build/final.v

# Extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $build/final.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# Reports
report_worst_slack -max > $report.timing.rpt
report_tns -max >> $report.timing.rpt
report_worst_slack -min >> $report.timing.rpt
report_tns -min >> $report.timing.rpt
foreach timing_corner $timing_corners {
    report_check_types -scenes $timing_corner -max_delay -min_delay >> $report.timing.rpt
}
report_clock_skew >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

# Paths at the partitions' pins, where the new views can move the top's slack
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *]]
set channel [open $report.partition_paths.rpt w]
close $channel
foreach {delay ends} {max from max to min from min to} {
    report_checks -path_delay $delay -$ends $partition_pins -group_path_count 3 >> $report.partition_paths.rpt
}

set channel [open $report.rpt w]
puts $channel [format "setup %.2f ps, hold %.2f ps" $setup $hold]
close $channel
