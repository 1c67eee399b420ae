source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl
source $::env(FLOW_DIR)/top_hold.tcl

# the router's own settings for the top (ROUTER_SETTINGS)
source $::env(ROUTER_SETTINGS)

set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$::env(TOP_LAYER) 0.10

proc fault_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Faults that detailed routing leaves are not mended here. Rerouting their nets alone (their wires
# removed, new guides, detailed routing among the wires that stand) took top route 11 from 18 faults to
# 14, of which all 14 were pins of the west register files left open.
set report $::env(STAGE_DIR)/reports/10_route_drc.rpt

source $::env(FLOW_DIR)/slew_swap.tcl

if {[fault_count $report]} {
  # The router's extraction refuses a layout with faults, so timing is not repaired here. The faults
  # stand in the stage's report, and sign-off's routing check fails on them. Slew is judged on
  # OpenROAD's extraction of the routed DEF instead.
  puts "[fault_count $report] router faults are left by detailed routing, see $report; no timing repair"
  read_spef $::env(SPEF_IN)
  puts "drivers swapped for slew: [swap_slow_drivers]"
  file copy -force $report $::env(STAGE_DIR)/reports/11_eco_drc.rpt
  check_placement -verbose
  global_connect
  check_supplies routed
  save_stage 11_eco
  exit
}

# The routed top is extracted here; its database is saved only after the repair, so that extraction
# drops none of the router's patches from a saved stage.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set routed_spef $::env(STAGE_DIR)/11_eco_in.spef
write_spef $routed_spef
read_spef $routed_spef
write_stage_report 11_eco_in
set setup [worst_slack -max -scene ss]
set hold [tcl::mathfunc::min [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps" $setup $hold]

puts "drivers swapped for slew: [swap_slow_drivers]"

# one round of repair on the extracted wires, rerouting only what it touched
if {$setup < 0 || $hold < 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 5
  }
  hold_repair 5
  detailed_placement
  source $::env(FLOW_DIR)/decaps.tcl
  place_decaps
  check_placement -verbose
  global_route -end_incremental
  set report $::env(STAGE_DIR)/reports/11_eco_repair.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -bottom_routing_layer M2 \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1
  filler_placement $fillers
} else {
  puts "no repair needed"
}
file copy -force $report $::env(STAGE_DIR)/reports/11_eco_drc.rpt
check_placement -verbose
global_connect
check_supplies routed
save_stage 11_eco
