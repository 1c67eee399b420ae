source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl

# The routed stage's extraction is read rather than redone here, because extraction drops the router's
# patches from the database that this stage saves.
read_spef $::env(SPEF_IN)
write_stage_report 10_eco_in
set setup [gate_slack]
set hold [tcl::mathfunc::min [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
puts [format "routed: setup %.1f ps without ring_lane_id, hold %.1f ps" $setup $hold]

# Drivers near their slew limit on the routed wires take their LVT twin, as at the top. In lane run 13
# the router's detour took a repair inverter's 130 um wire to an SRAM's write data pin from within the
# limit at global route to 339 ps.
source $::env(FLOW_DIR)/slew_swap.tcl
set swapped [swap_slow_drivers]
puts "drivers swapped for slew: $swapped"

# one round of repair, rerouting only what it touched, with the decaps that removing the fill took out
# placed again
if {$setup < 0 || $hold < 0} {
  remove_fillers
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 5
  }
  repair_timing -hold -hold_margin 5
  detailed_placement
  source $::env(FLOW_DIR)/decaps.tcl
  place_decaps
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/reports/10_eco_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  check_placement -verbose
  global_connect
} else {
  puts "no repair needed"
}
save_stage 10_eco

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/10_eco.spef
read_spef $::env(STAGE_DIR)/10_eco.spef
set report [write_stage_report 10_eco]
set out [open $report a]
puts $out [format "setup WNS without ring_lane_id %.1f ps" [gate_slack]]
close $out
