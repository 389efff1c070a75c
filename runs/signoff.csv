name,figure,value
sie_lane,bench_cycles,16065
sie_lane,bench_merge_excess_cycles,6
sie_lane,cell_area_um2,2111.18
sie_lane,core_area_um2,9877.45
sie_lane,die_area_um2,10093.3
sie_lane,excepted_endpoints,0
sie_lane,exceptions,3
sie_lane,hold_slack_ns,0.006214
sie_lane,period_ns,0.909
sie_lane,power_mw,33.7942
sie_lane,setup_slack_ns,0.03873
sie_lane,synth_cells,9640
sie_lane,timed_endpoints,17466
sie_lane,wire_length_um,137709
sie_top,bench_cycles,4019
sie_top,bench_probe_round_trip_cycles,6
sie_top,bench_shared_hub_cycles,550
sie_top,cell_area_um2,3059.28
sie_top,core_area_um2,105117
sie_top,die_area_um2,105379
sie_top,excepted_endpoints,6978
sie_top,exceptions,25
sie_top,hold_slack_ns,0.013522
sie_top,max_delays_ns,17.545
sie_top,period_ns,0.909
sie_top,power_mw,239.922
sie_top,setup_slack_ns,0.053756
sie_top,synth_cells,10511
sie_top,timed_endpoints,22679
sie_top,wire_length_um,320399
sie_top_rect,bench_cycles,4019
sie_top_rect,bench_probe_round_trip_cycles,6
sie_top_rect,bench_shared_hub_cycles,550
sie_top_rect,cell_area_um2,2974.1
sie_top_rect,core_area_um2,77041.4
sie_top_rect,die_area_um2,77176.4
sie_top_rect,excepted_endpoints,6978
sie_top_rect,exceptions,25
sie_top_rect,hold_slack_ns,0.012963
sie_top_rect,max_delays_ns,17.545
sie_top_rect,period_ns,0.909
sie_top_rect,power_mw,239.437
sie_top_rect,setup_slack_ns,0.055041
sie_top_rect,synth_cells,10511
sie_top_rect,timed_endpoints,22679
sie_top_rect,wire_length_um,296426
