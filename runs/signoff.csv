name,figure,value
liard_ord,bench_forward_latency_cycles,9
liard_ord,bench_idle_end_ns,1184
liard_ord,bench_idle_start_ns,734
liard_ord,bench_intake_rate_pct,100
liard_ord,bench_load_end_ns,565
liard_ord,bench_load_start_ns,115
liard_ord,bench_retire_issue_cycles,1
liard_ord,cell_area_um2,13425.8
liard_ord,core_area_um2,303343
liard_ord,die_area_um2,308165
liard_ord,excepted_endpoints,0
liard_ord,exceptions,1
liard_ord,hold_slack_ns,0.005938
liard_ord,period_ns,0.9
liard_ord,power_mw,377.295
liard_ord,setup_slack_ns,0.017763
liard_ord,synth_cells,51704
liard_ord,timed_endpoints,101219
liard_ord,wire_length_um,2.88484e+06
liard_ord_eco,bench_forward_latency_cycles,9
liard_ord_eco,bench_idle_end_ns,1184
liard_ord_eco,bench_idle_start_ns,734
liard_ord_eco,bench_intake_rate_pct,100
liard_ord_eco,bench_load_end_ns,565
liard_ord_eco,bench_load_start_ns,115
liard_ord_eco,bench_retire_issue_cycles,1
liard_ord_eco,cell_area_um2,13546
liard_ord_eco,core_area_um2,303343
liard_ord_eco,die_area_um2,308165
liard_ord_eco,excepted_endpoints,0
liard_ord_eco,exceptions,1
liard_ord_eco,hold_slack_ns,0.006343
liard_ord_eco,period_ns,0.9
liard_ord_eco,power_mw,376.73
liard_ord_eco,setup_slack_ns,0.021991
liard_ord_eco,synth_cells,50168
liard_ord_eco,timed_endpoints,101191
liard_ord_eco,wire_length_um,2.86353e+06
ord_channel,bench_forward_latency_cycles,9
ord_channel,bench_idle_end_ns,1184
ord_channel,bench_idle_start_ns,734
ord_channel,bench_intake_rate_pct,100
ord_channel,bench_load_end_ns,565
ord_channel,bench_load_start_ns,115
ord_channel,bench_retire_issue_cycles,1
ord_channel,cell_area_um2,16077.3
ord_channel,core_area_um2,35292.9
ord_channel,die_area_um2,35869.1
ord_channel,excepted_endpoints,0
ord_channel,exceptions,1
ord_channel,hold_slack_ns,0.007766
ord_channel,period_ns,0.9
ord_channel,power_mw,77.7213
ord_channel,setup_slack_ns,0.042096
ord_channel,synth_cells,70048
ord_channel,timed_endpoints,139428
ord_channel,wire_length_um,956475
ord_channel_eco,bench_forward_latency_cycles,9
ord_channel_eco,bench_idle_end_ns,1184
ord_channel_eco,bench_idle_start_ns,734
ord_channel_eco,bench_intake_rate_pct,100
ord_channel_eco,bench_load_end_ns,565
ord_channel_eco,bench_load_start_ns,115
ord_channel_eco,bench_retire_issue_cycles,1
ord_channel_eco,cell_area_um2,16063
ord_channel_eco,core_area_um2,35292.9
ord_channel_eco,die_area_um2,35869.1
ord_channel_eco,excepted_endpoints,0
ord_channel_eco,exceptions,1
ord_channel_eco,hold_slack_ns,0.008181
ord_channel_eco,period_ns,0.9
ord_channel_eco,power_mw,77.0121
ord_channel_eco,setup_slack_ns,0.025313
ord_channel_eco,synth_cells,69663
ord_channel_eco,timed_endpoints,138938
ord_channel_eco,wire_length_um,958315
