name,figure,value
nlf_lane,bench_cycles,8343
nlf_lane,bench_first_index_latency,16
nlf_lane,bench_indices_per_kcycle,31995
nlf_lane,bench_latency_worst,16
nlf_lane,bench_long_indices_per_kcycle,31996
nlf_lane,cell_area_um2,3387.77
nlf_lane,core_area_um2,14688.2
nlf_lane,die_area_um2,14688.2
nlf_lane,excepted_endpoints,212
nlf_lane,exceptions,6
nlf_lane,hold_slack_ns,0.011048
nlf_lane,max_delays_ns,1
nlf_lane,period_ns,1
nlf_lane,power_mw,26.0494
nlf_lane,setup_slack_ns,0.036541
nlf_lane,synth_cells,17373
nlf_lane,timed_endpoints,21338
nlf_lane,wire_length_um,163092
nlf_lane_eco,bench_cycles,8343
nlf_lane_eco,bench_first_index_latency,16
nlf_lane_eco,bench_indices_per_kcycle,31995
nlf_lane_eco,bench_latency_worst,16
nlf_lane_eco,bench_long_indices_per_kcycle,31996
nlf_lane_eco,cell_area_um2,3398.1
nlf_lane_eco,core_area_um2,14688.2
nlf_lane_eco,die_area_um2,14688.2
nlf_lane_eco,excepted_endpoints,276
nlf_lane_eco,exceptions,6
nlf_lane_eco,hold_slack_ns,0.011051
nlf_lane_eco,max_delays_ns,1
nlf_lane_eco,period_ns,1
nlf_lane_eco,power_mw,26.0728
nlf_lane_eco,setup_slack_ns,0.036804
nlf_lane_eco,synth_cells,17350
nlf_lane_eco,timed_endpoints,21402
nlf_lane_eco,wire_length_um,163570
nlf_top,bench_cycles,8343
nlf_top,bench_first_index_latency,16
nlf_top,bench_indices_per_kcycle,31995
nlf_top,bench_latency_worst,16
nlf_top,bench_long_indices_per_kcycle,31996
nlf_top,cell_area_um2,6186.83
nlf_top,core_area_um2,13227
nlf_top,die_area_um2,76812
nlf_top,excepted_endpoints,740
nlf_top,exceptions,8
nlf_top,hold_slack_ns,0.005564
nlf_top,max_delays_ns,1
nlf_top,period_ns,1
nlf_top,power_mw,171.171
nlf_top,setup_slack_ns,0.06055
nlf_top,synth_cells,28967
nlf_top,timed_endpoints,45894
nlf_top,wire_length_um,716724
nlf_top_eco,bench_cycles,8343
nlf_top_eco,bench_first_index_latency,16
nlf_top_eco,bench_indices_per_kcycle,31995
nlf_top_eco,bench_latency_worst,16
nlf_top_eco,bench_long_indices_per_kcycle,31996
nlf_top_eco,cell_area_um2,6186.83
nlf_top_eco,core_area_um2,13227
nlf_top_eco,die_area_um2,76812
nlf_top_eco,excepted_endpoints,740
nlf_top_eco,exceptions,8
nlf_top_eco,hold_slack_ns,0.005564
nlf_top_eco,max_delays_ns,1
nlf_top_eco,period_ns,1
nlf_top_eco,power_mw,171.265
nlf_top_eco,setup_slack_ns,0.06055
nlf_top_eco,synth_cells,28967
nlf_top_eco,timed_endpoints,45894
nlf_top_eco,wire_length_um,716724
