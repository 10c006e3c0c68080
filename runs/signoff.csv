name,figure,value
tcf_lane,bench_cycles,19200
tcf_lane,bench_drop_count,0
tcf_lane,bench_fifo_high_water,10
tcf_lane,bench_samples_per_cycle,4
tcf_lane,cell_area_um2,550745
tcf_lane,core_area_um2,1.42104e+06
tcf_lane,die_area_um2,1.4616e+06
tcf_lane,excepted_endpoints,394
tcf_lane,exceptions,14
tcf_lane,hold_slack_ns,0.046694
tcf_lane,max_delays_ns,6.25
tcf_lane,period_ns,6.25
tcf_lane,power_mw,63.6193
tcf_lane,setup_slack_ns,0.269648
tcf_lane,synth_cells,22742
tcf_lane,timed_endpoints,47512
tcf_lane,wire_length_um,1.71748e+06
tcf_lane_eco1,bench_cycles,19200
tcf_lane_eco1,bench_drop_count,0
tcf_lane_eco1,bench_fifo_high_water,10
tcf_lane_eco1,bench_samples_per_cycle,4
tcf_lane_eco1,cell_area_um2,550745
tcf_lane_eco1,core_area_um2,1.42104e+06
tcf_lane_eco1,die_area_um2,1.4616e+06
tcf_lane_eco1,excepted_endpoints,394
tcf_lane_eco1,exceptions,14
tcf_lane_eco1,hold_slack_ns,0.046694
tcf_lane_eco1,max_delays_ns,6.25
tcf_lane_eco1,period_ns,6.25
tcf_lane_eco1,power_mw,63.1789
tcf_lane_eco1,setup_slack_ns,0.269648
tcf_lane_eco1,synth_cells,22706
tcf_lane_eco1,timed_endpoints,47518
tcf_lane_eco1,wire_length_um,1.7181e+06
tcf_top,bench_cycles,19200
tcf_top,bench_drop_count,0
tcf_top,bench_fifo_high_water,10
tcf_top,bench_samples_per_cycle,4
tcf_top,cell_area_um2,827165
tcf_top,core_area_um2,8.19196e+06
tcf_top,die_area_um2,8.29874e+06
tcf_top,excepted_endpoints,422
tcf_top,exceptions,14
tcf_top,hold_slack_ns,0.093166
tcf_top,max_delays_ns,6.25
tcf_top,period_ns,6.25
tcf_top,power_mw,323.526
tcf_top,setup_slack_ns,0.30558
tcf_top,synth_cells,35995
tcf_top,timed_endpoints,55544
tcf_top,wire_length_um,3.40722e+06
tcf_top_eco1,bench_cycles,19200
tcf_top_eco1,bench_drop_count,0
tcf_top_eco1,bench_fifo_high_water,10
tcf_top_eco1,bench_samples_per_cycle,4
tcf_top_eco1,cell_area_um2,827165
tcf_top_eco1,core_area_um2,8.19196e+06
tcf_top_eco1,die_area_um2,8.29874e+06
tcf_top_eco1,excepted_endpoints,422
tcf_top_eco1,exceptions,14
tcf_top_eco1,hold_slack_ns,0.093166
tcf_top_eco1,max_delays_ns,6.25
tcf_top_eco1,period_ns,6.25
tcf_top_eco1,power_mw,321.604
tcf_top_eco1,setup_slack_ns,0.30558
tcf_top_eco1,synth_cells,35995
tcf_top_eco1,timed_endpoints,55544
tcf_top_eco1,wire_length_um,3.40722e+06
