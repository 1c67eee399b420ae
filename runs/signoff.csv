name,figure,value
nlf_lane,bench_cycles,8343
nlf_lane,bench_first_index_latency,16
nlf_lane,bench_indices_per_kcycle,32000
nlf_lane,bench_latency_worst,16
nlf_lane,bench_long_indices_per_kcycle,31996
nlf_lane,cell_area_um2,3635.41
nlf_lane,core_area_um2,14688.2
nlf_lane,die_area_um2,14688.2
nlf_lane,excepted_endpoints,340
nlf_lane,exceptions,6
nlf_lane,hold_slack_ns,0.010168
nlf_lane,max_delays_ns,1
nlf_lane,period_ns,1
nlf_lane,power_mw,26.66
nlf_lane,setup_slack_ns,0.047221
nlf_lane,synth_cells,18352
nlf_lane,timed_endpoints,22248
nlf_lane,wire_length_um,172300
nlf_lane_eco2,bench_cycles,8343
nlf_lane_eco2,bench_first_index_latency,16
nlf_lane_eco2,bench_indices_per_kcycle,32000
nlf_lane_eco2,bench_latency_worst,16
nlf_lane_eco2,bench_long_indices_per_kcycle,31996
nlf_lane_eco2,cell_area_um2,3596.03
nlf_lane_eco2,core_area_um2,14688.2
nlf_lane_eco2,die_area_um2,14688.2
nlf_lane_eco2,excepted_endpoints,340
nlf_lane_eco2,exceptions,6
nlf_lane_eco2,hold_slack_ns,0.008763
nlf_lane_eco2,max_delays_ns,1
nlf_lane_eco2,period_ns,1
nlf_lane_eco2,power_mw,26.5552
nlf_lane_eco2,setup_slack_ns,0.05258
nlf_lane_eco2,synth_cells,18319
nlf_lane_eco2,timed_endpoints,22244
nlf_lane_eco2,wire_length_um,169579
nlf_top,bench_cycles,8343
nlf_top,bench_first_index_latency,16
nlf_top,bench_indices_per_kcycle,32000
nlf_top,bench_latency_worst,16
nlf_top,bench_long_indices_per_kcycle,31996
nlf_top,cell_area_um2,6243.48
nlf_top,core_area_um2,13227
nlf_top,die_area_um2,76812
nlf_top,excepted_endpoints,740
nlf_top,exceptions,8
nlf_top,hold_slack_ns,0.008638
nlf_top,max_delays_ns,1
nlf_top,period_ns,1
nlf_top,power_mw,173.845
nlf_top,setup_slack_ns,0.053374
nlf_top,synth_cells,28834
nlf_top,timed_endpoints,45990
nlf_top,wire_length_um,728377
nlf_top_eco2,bench_cycles,8343
nlf_top_eco2,bench_first_index_latency,16
nlf_top_eco2,bench_indices_per_kcycle,32000
nlf_top_eco2,bench_latency_worst,16
nlf_top_eco2,bench_long_indices_per_kcycle,31996
nlf_top_eco2,cell_area_um2,6252.02
nlf_top_eco2,core_area_um2,13227
nlf_top_eco2,die_area_um2,76812
nlf_top_eco2,excepted_endpoints,740
nlf_top_eco2,exceptions,8
nlf_top_eco2,hold_slack_ns,0.007939
nlf_top_eco2,max_delays_ns,1
nlf_top_eco2,period_ns,1
nlf_top_eco2,power_mw,173.17
nlf_top_eco2,setup_slack_ns,0.049101
nlf_top_eco2,synth_cells,28871
nlf_top_eco2,timed_endpoints,45982
nlf_top_eco2,wire_length_um,739554
