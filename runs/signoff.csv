name,figure,value
ctu_sector,bench_cycles,5824
ctu_sector,bench_event_rate_pct,25
ctu_sector,bench_merge_rate_pct,100
ctu_sector,bench_stress_merge_rate_pct,99.7
ctu_sector,bench_tag_latency_cycles,8
ctu_sector,cell_area_um2,289889
ctu_sector,core_area_um2,417860
ctu_sector,die_area_um2,432562
ctu_sector,excepted_endpoints,0
ctu_sector,exceptions,2
ctu_sector,hold_slack_ns,0.133463
ctu_sector,period_ns,13.333
ctu_sector,power_mw,15.6517
ctu_sector,setup_slack_ns,0.712393
ctu_sector,synth_cells,19701
ctu_sector,timed_endpoints,52803
ctu_sector,wire_length_um,1.01742e+06
ctu_top,bench_cycles,5824
ctu_top,bench_event_rate_pct,25
ctu_top,bench_merge_rate_pct,100
ctu_top,bench_stress_merge_rate_pct,99.7
ctu_top,bench_tag_latency_cycles,8
ctu_top,cell_area_um2,200416
ctu_top,core_area_um2,4.73873e+06
ctu_top,die_area_um2,4.85629e+06
ctu_top,excepted_endpoints,9524
ctu_top,exceptions,18
ctu_top,hold_slack_ns,0.142202
ctu_top,max_delays_ns,10
ctu_top,period_ns,13.333
ctu_top,power_mw,136.448
ctu_top,setup_slack_ns,1.20454
ctu_top,synth_cells,13402
ctu_top,timed_endpoints,34091
ctu_top,wire_length_um,1.25383e+06
ctu_top_holdoff,bench_cycles,5839
ctu_top_holdoff,bench_event_rate_pct,25
ctu_top_holdoff,bench_merge_rate_pct,100
ctu_top_holdoff,bench_stress_merge_rate_pct,99.7
ctu_top_holdoff,bench_tag_latency_cycles,8
ctu_top_holdoff,cell_area_um2,207702
ctu_top_holdoff,core_area_um2,4.73873e+06
ctu_top_holdoff,die_area_um2,4.85629e+06
ctu_top_holdoff,excepted_endpoints,9724
ctu_top_holdoff,exceptions,18
ctu_top_holdoff,hold_slack_ns,0.146572
ctu_top_holdoff,max_delays_ns,10
ctu_top_holdoff,period_ns,13.333
ctu_top_holdoff,power_mw,136.957
ctu_top_holdoff,setup_slack_ns,1.10048
ctu_top_holdoff,synth_cells,13800
ctu_top_holdoff,timed_endpoints,34591
ctu_top_holdoff,wire_length_um,1.39621e+06
