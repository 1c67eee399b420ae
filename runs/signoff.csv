name,figure,value
nlf_lane,bench_cycles,8343
nlf_lane,bench_first_index_latency,16
nlf_lane,bench_indices_per_kcycle,31967
nlf_lane,bench_latency_worst,16
nlf_lane,bench_long_indices_per_kcycle,32000
nlf_lane,cell_area_um2,3365.52
nlf_lane,core_area_um2,14688.2
nlf_lane,die_area_um2,14688.2
nlf_lane,excepted_endpoints,212
nlf_lane,exceptions,6
nlf_lane,hold_slack_ns,0.010429
nlf_lane,max_delays_ns,1
nlf_lane,period_ns,1
nlf_lane,power_mw,26.1413
nlf_lane,setup_slack_ns,0.042064
nlf_lane,synth_cells,17237
nlf_lane,timed_endpoints,21274
nlf_lane,wire_length_um,159661
nlf_top,bench_cycles,8343
nlf_top,bench_first_index_latency,16
nlf_top,bench_indices_per_kcycle,31967
nlf_top,bench_latency_worst,16
nlf_top,bench_long_indices_per_kcycle,32000
nlf_top,cell_area_um2,5320.23
nlf_top,core_area_um2,10019.3
nlf_top,die_area_um2,75469.9
nlf_top,excepted_endpoints,740
nlf_top,exceptions,8
nlf_top,hold_slack_ns,0.005772
nlf_top,max_delays_ns,1
nlf_top,period_ns,1
nlf_top,power_mw,170.729
nlf_top,setup_slack_ns,0.051844
nlf_top,synth_cells,26296
nlf_top,timed_endpoints,39534
nlf_top,wire_length_um,660144
