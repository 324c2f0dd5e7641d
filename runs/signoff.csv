name,figure,value
ctu_sector,bench_cycles,5824
ctu_sector,bench_event_rate_pct,25
ctu_sector,bench_merge_rate_pct,100
ctu_sector,bench_stress_merge_rate_pct,99.7
ctu_sector,bench_tag_latency_cycles,8
ctu_sector,cell_area_um2,283811
ctu_sector,core_area_um2,417860
ctu_sector,die_area_um2,432562
ctu_sector,excepted_endpoints,0
ctu_sector,exceptions,2
ctu_sector,hold_slack_ns,0.031942
ctu_sector,period_ns,13.333
ctu_sector,power_mw,15.5706
ctu_sector,setup_slack_ns,0.198738
ctu_sector,synth_cells,19611
ctu_sector,timed_endpoints,31714
ctu_sector,wire_length_um,1.01242e+06
