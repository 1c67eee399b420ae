source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl

set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -guide_file $::env(STAGE_DIR)/9_route.guide

# decaps into the gaps beside the clock cells and SRAMs, ahead of the wires
source $::env(FLOW_DIR)/decaps.tcl
place_decaps
check_placement -verbose

# Signal wires start at M2, as in global routing, and reach the cells' M1 pins by V1 only. The router's M1
# patch at a pin of an AOI21x1 broke V0.M1.AUX.3 in lane run 11, as such patches did in run 4 and at the top.
detailed_route -output_drc $::env(STAGE_DIR)/reports/9_route_drc.rpt -droute_end_iter 64 \
  -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1

# ASAP7 has no antenna rules, so this only confirms that none are set
check_antennas -report_file $::env(STAGE_DIR)/reports/9_route_antenna.rpt

# the rest of every row filled, in the threshold of its neighbours
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies routed

# saved ahead of extraction, which drops the router's patches
save_stage 9_route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/9_route.spef
read_spef $::env(STAGE_DIR)/9_route.spef
set report [write_stage_report 9_route]
set out [open $report a]
puts $out [format "setup WNS without ring_lane_id %.1f ps" [gate_slack]]
close $out
