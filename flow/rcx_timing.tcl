# Slack of a finished level on its OpenRCX parasitics and its budgets alone, as sign-off
# reads them. The finishing stage's own report reads the layout tool's extraction and the
# layout's extra margins, so its setup can read negative where sign-off's does not.

set ::clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
read_spef $::env(RCX_SPEF)

# Budgets only, with scan_en free as in every layout stage
read_sdc $sdc_file
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay {*}[at_mean_arrival clk] -max 0 $scan_enable
set_propagated_clock [all_clocks]

set report $::env(RCX_REPORT)
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach timing_corner $timing_corners {
    report_check_types -scenes $timing_corner -max_delay -min_delay >> $report
}
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max >> $report
report_checks -path_delay min >> $report
