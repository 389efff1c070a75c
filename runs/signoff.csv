name,figure,value
sie_lane,bench_cycles,16065
sie_lane,bench_merge_excess_cycles,6
sie_lane,cell_area_um2,2350.43
sie_lane,core_area_um2,10379.1
sie_lane,die_area_um2,10600.4
sie_lane,excepted_endpoints,0
sie_lane,exceptions,4
sie_lane,hold_slack_ns,0.012845
sie_lane,period_ns,1
sie_lane,power_mw,42.6982
sie_lane,setup_slack_ns,0.09867
sie_lane,synth_cells,12769
sie_lane,timed_endpoints,14286
sie_lane,wire_length_um,169209
