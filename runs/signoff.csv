name,figure,value
sie_lane,bench_cycles,16065
sie_lane,bench_merge_excess_cycles,6
sie_lane,cell_area_um2,2192.88
sie_lane,core_area_um2,9877.45
sie_lane,die_area_um2,10093.3
sie_lane,excepted_endpoints,0
sie_lane,exceptions,4
sie_lane,hold_slack_ns,0.013475
sie_lane,period_ns,1
sie_lane,power_mw,33.0671
sie_lane,setup_slack_ns,0.061478
sie_lane,synth_cells,9593
sie_lane,timed_endpoints,14326
sie_lane,wire_length_um,127572
sie_top,bench_cycles,3611
sie_top,bench_probe_round_trip_cycles,6
sie_top,bench_shared_hub_cycles,548
sie_top,cell_area_um2,2749.23
sie_top,core_area_um2,105117
sie_top,die_area_um2,105379
sie_top,excepted_endpoints,124
sie_top,exceptions,22
sie_top,hold_slack_ns,0.011167
sie_top,max_delays_ns,8
sie_top,period_ns,1
sie_top,power_mw,217.937
sie_top,setup_slack_ns,0.0435
sie_top,synth_cells,9975
sie_top,timed_endpoints,18480
sie_top,wire_length_um,316115
sie_top_eco1,bench_cycles,3611
sie_top_eco1,bench_probe_round_trip_cycles,6
sie_top_eco1,bench_shared_hub_cycles,548
sie_top_eco1,cell_area_um2,2750.31
sie_top_eco1,core_area_um2,105117
sie_top_eco1,die_area_um2,105379
sie_top_eco1,excepted_endpoints,124
sie_top_eco1,exceptions,22
sie_top_eco1,hold_slack_ns,0.01114
sie_top_eco1,max_delays_ns,8
sie_top_eco1,period_ns,1
sie_top_eco1,power_mw,217.94
sie_top_eco1,setup_slack_ns,0.044478
sie_top_eco1,synth_cells,10021
sie_top_eco1,timed_endpoints,18480
sie_top_eco1,wire_length_um,316451
