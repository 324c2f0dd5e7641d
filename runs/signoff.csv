name,figure,value
ctu_sector,bench_cycles,5824
ctu_sector,bench_event_rate_pct,25
ctu_sector,bench_merge_rate_pct,100
ctu_sector,bench_stress_merge_rate_pct,99.7
ctu_sector,bench_tag_latency_cycles,8
ctu_sector,cell_area_um2,303905
ctu_sector,core_area_um2,417860
ctu_sector,die_area_um2,432562
ctu_sector,excepted_endpoints,0
ctu_sector,exceptions,2
ctu_sector,hold_slack_ns,0.157365
ctu_sector,period_ns,13.333
ctu_sector,power_mw,13.6286
ctu_sector,setup_slack_ns,0.874831
ctu_sector,synth_cells,19405
ctu_sector,timed_endpoints,52952
ctu_sector,wire_length_um,1.01665e+06
ctu_top,bench_cycles,5824
ctu_top,bench_event_rate_pct,25
ctu_top,bench_merge_rate_pct,100
ctu_top,bench_stress_merge_rate_pct,99.7
ctu_top,bench_tag_latency_cycles,8
ctu_top,cell_area_um2,196023
ctu_top,core_area_um2,4.73873e+06
ctu_top,die_area_um2,4.85629e+06
ctu_top,excepted_endpoints,9612
ctu_top,exceptions,18
ctu_top,hold_slack_ns,0.127238
ctu_top,max_delays_ns,10
ctu_top,own_power_mw,15.5927
ctu_top,period_ns,13.333
ctu_top,power_mw,117.629
ctu_top,setup_slack_ns,1.20716
ctu_top,synth_cells,12674
ctu_top,timed_endpoints,34460
ctu_top,wire_length_um,1.24306e+06
ctu_top_holdoff,bench_cycles,5839
ctu_top_holdoff,bench_event_rate_pct,25
ctu_top_holdoff,bench_merge_rate_pct,100
ctu_top_holdoff,bench_stress_merge_rate_pct,99.7
ctu_top_holdoff,bench_tag_latency_cycles,8
ctu_top_holdoff,cell_area_um2,208133
ctu_top_holdoff,core_area_um2,4.73873e+06
ctu_top_holdoff,die_area_um2,4.85629e+06
ctu_top_holdoff,excepted_endpoints,9816
ctu_top_holdoff,exceptions,18
ctu_top_holdoff,hold_slack_ns,0.109646
ctu_top_holdoff,max_delays_ns,10
ctu_top_holdoff,own_power_mw,16.2614
ctu_top_holdoff,period_ns,13.333
ctu_top_holdoff,power_mw,118.293
ctu_top_holdoff,setup_slack_ns,1.24674
ctu_top_holdoff,synth_cells,13088
ctu_top_holdoff,timed_endpoints,34962
ctu_top_holdoff,wire_length_um,1.46587e+06
