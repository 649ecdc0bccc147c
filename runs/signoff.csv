name,figure,value
ord_channel,bench_forward_latency_cycles,9
ord_channel,bench_idle_end_ns,1164
ord_channel,bench_idle_start_ns,714
ord_channel,bench_intake_rate_pct,100
ord_channel,bench_load_end_ns,565
ord_channel,bench_load_start_ns,115
ord_channel,bench_retire_issue_cycles,1
ord_channel,cell_area_um2,15789.5
ord_channel,core_area_um2,35292.9
ord_channel,die_area_um2,35869.1
ord_channel,excepted_endpoints,0
ord_channel,exceptions,1
ord_channel,hold_slack_ns,0.002585
ord_channel,period_ns,0.9
ord_channel,power_mw,75.9625
ord_channel,setup_slack_ns,0.039796
ord_channel,synth_cells,69395
ord_channel,timed_endpoints,138658
ord_channel,wire_length_um,950684
