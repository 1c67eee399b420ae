source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(NLF_MODE)]} {
  set mode $::env(NLF_MODE)
}

# clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held by mode: 0 for functional timing, 1 for the shift paths
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# loads and drivers
set_load 5 [all_outputs]
if {![info exists ::env(NLF_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they carry twice the usual derate
set rams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $rams
set_timing_derate -late -cell_delay 1.10 $rams

# core links from the top's distribution registers and to its receivers
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n dist_win_valid dist_win_data* dist_vld_valid dist_vld_kind dist_vld_first dist_vld_data* scan_in[0]}]
set core_outputs [get_ports {dist_win_credit dist_vld_credit prog_* err_* scan_out[0]}]
set_input_delay {*}$core -max 600 $core_inputs
set_input_delay {*}$core -min 20 $core_inputs
set_output_delay {*}$core -max 600 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# output stream to the east edge, through the top's spine
set_input_delay {*}$core -max 650 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 700 [get_ports {out_index* out_keep* out_child_valid* out_window_end* out_valid}]
set_output_delay {*}$core -min 0 [get_ports {out_index* out_keep* out_child_valid* out_window_end* out_valid}]

# register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* scan_in[1]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[1]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The lane number is tied in the top and never changes. It is timed against the ring clock, since the
# ring node is its main reader: against the core clock the crossing bound of one core period also
# counted the tree's latency in the port delay and left no time for the node's address compare.
set_input_delay {*}$ring -max 600 [get_ports ring_lane_id*]
set_input_delay {*}$ring -min 20 [get_ports ring_lane_id*]

# scan enable
set_input_delay {*}$core -max 600 [get_ports scan_en]
set_input_delay {*}$core -min 20 [get_ports scan_en]

# ring node handshake between the asynchronous clocks. Request, acknowledge and the core reset level pass
# two-flop synchronizers, and the words they qualify stay still for the whole handshake, so each crossing
# is bounded to one core period instead of being timed against an unrelated edge.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
