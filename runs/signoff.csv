name,figure,value
sie_lane,bench_cycles,16065
sie_lane,bench_merge_excess_cycles,6
sie_lane,cell_area_um2,2199.95
sie_lane,core_area_um2,9877.45
sie_lane,die_area_um2,10093.3
sie_lane,excepted_endpoints,0
sie_lane,exceptions,4
sie_lane,hold_slack_ns,0.012503
sie_lane,period_ns,1
sie_lane,power_mw,32.8889
sie_lane,setup_slack_ns,0.058712
sie_lane,synth_cells,9593
sie_lane,timed_endpoints,14326
sie_lane,wire_length_um,132947
sie_top,bench_cycles,3611
sie_top,bench_probe_round_trip_cycles,6
sie_top,bench_shared_hub_cycles,548
sie_top,cell_area_um2,2792.07
sie_top,core_area_um2,105117
sie_top,die_area_um2,105379
sie_top,excepted_endpoints,124
sie_top,exceptions,22
sie_top,hold_slack_ns,0.010731
sie_top,max_delays_ns,8
sie_top,period_ns,1
sie_top,power_mw,217.225
sie_top,setup_slack_ns,0.051477
sie_top,synth_cells,10010
sie_top,timed_endpoints,18480
sie_top,wire_length_um,315862
sie_top_eco2,bench_cycles,3611
sie_top_eco2,bench_probe_round_trip_cycles,6
sie_top_eco2,bench_shared_hub_cycles,548
sie_top_eco2,cell_area_um2,2792.07
sie_top_eco2,core_area_um2,105117
sie_top_eco2,die_area_um2,105379
sie_top_eco2,excepted_endpoints,124
sie_top_eco2,exceptions,22
sie_top_eco2,hold_slack_ns,0.01086
sie_top_eco2,max_delays_ns,8
sie_top_eco2,period_ns,1
sie_top_eco2,power_mw,217.228
sie_top_eco2,setup_slack_ns,0.050818
sie_top_eco2,synth_cells,10054
sie_top_eco2,timed_endpoints,18480
sie_top_eco2,wire_length_um,316865
