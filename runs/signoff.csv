name,figure,value
tcf_lane,bench_cycles,19200
tcf_lane,bench_drop_count,0
tcf_lane,bench_fifo_high_water,10
tcf_lane,bench_samples_per_cycle,4
tcf_lane,cell_area_um2,550308
tcf_lane,core_area_um2,1.42104e+06
tcf_lane,die_area_um2,1.4616e+06
tcf_lane,excepted_endpoints,394
tcf_lane,exceptions,14
tcf_lane,hold_slack_ns,0.088661
tcf_lane,max_delays_ns,6.25
tcf_lane,period_ns,6.25
tcf_lane,power_mw,62.4904
tcf_lane,setup_slack_ns,0.942852
tcf_lane,synth_cells,22621
tcf_lane,timed_endpoints,47011
tcf_lane,wire_length_um,1.71808e+06
tcf_lane_180mhz,bench_cycles,19200
tcf_lane_180mhz,bench_drop_count,0
tcf_lane_180mhz,bench_fifo_high_water,10
tcf_lane_180mhz,bench_samples_per_cycle,4
tcf_lane_180mhz,cell_area_um2,550308
tcf_lane_180mhz,core_area_um2,1.42104e+06
tcf_lane_180mhz,die_area_um2,1.4616e+06
tcf_lane_180mhz,excepted_endpoints,394
tcf_lane_180mhz,exceptions,14
tcf_lane_180mhz,hold_slack_ns,0.088661
tcf_lane_180mhz,max_delays_ns,5.55
tcf_lane_180mhz,period_ns,5.55
tcf_lane_180mhz,power_mw,68.6179
tcf_lane_180mhz,setup_slack_ns,0.242852
tcf_lane_180mhz,synth_cells,22621
tcf_lane_180mhz,timed_endpoints,47011
tcf_lane_180mhz,wire_length_um,1.71808e+06
tcf_top,bench_cycles,19200
tcf_top,bench_drop_count,0
tcf_top,bench_fifo_high_water,10
tcf_top,bench_samples_per_cycle,4
tcf_top,cell_area_um2,829718
tcf_top,core_area_um2,8.19584e+06
tcf_top,die_area_um2,8.29874e+06
tcf_top,excepted_endpoints,422
tcf_top,exceptions,14
tcf_top,hold_slack_ns,0.052919
tcf_top,max_delays_ns,6.25
tcf_top,period_ns,6.25
tcf_top,power_mw,318.934
tcf_top,setup_slack_ns,0.884041
tcf_top,synth_cells,35961
tcf_top,timed_endpoints,55607
tcf_top,wire_length_um,3.34987e+06
tcf_top_180mhz,bench_cycles,19200
tcf_top_180mhz,bench_drop_count,0
tcf_top_180mhz,bench_fifo_high_water,10
tcf_top_180mhz,bench_samples_per_cycle,4
tcf_top_180mhz,cell_area_um2,829718
tcf_top_180mhz,core_area_um2,8.19584e+06
tcf_top_180mhz,die_area_um2,8.29874e+06
tcf_top_180mhz,excepted_endpoints,422
tcf_top_180mhz,exceptions,14
tcf_top_180mhz,hold_slack_ns,0.052919
tcf_top_180mhz,max_delays_ns,5.55
tcf_top_180mhz,period_ns,5.55
tcf_top_180mhz,power_mw,351.666
tcf_top_180mhz,setup_slack_ns,0.184042
tcf_top_180mhz,synth_cells,35961
tcf_top_180mhz,timed_endpoints,55607
tcf_top_180mhz,wire_length_um,3.34987e+06
