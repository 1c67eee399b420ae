source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl
source $::env(FLOW_DIR)/top_hold.tcl

# the router's own settings for the top (ROUTER_SETTINGS)
source $::env(ROUTER_SETTINGS)

# overflowing gcells in a congestion report, which lists one violation for each
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# The lower layers keep a quarter of their tracks for the cells' pin access. M6 and M7 hold no cell pins
# and keep none: under the M8 straps the supply stacks leave a gcell one or two M6 tracks, and a 10%
# reserve rounded there to a whole track (one to six edges over, each with free tracks).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$::env(TOP_LAYER) 0.0

# global route with repair, or detailed route on its guides and fill
if {$::env(ROUTE_STEP) eq "global"} {
  set congestion $::env(STAGE_DIR)/reports/9_groute_congestion.rpt
  file delete $congestion
  global_route -guide_file $::env(STAGE_DIR)/9_groute.guide -congestion_report_file $congestion -allow_congestion
  estimate_parasitics -global_routing
  write_stage_report 9_groute_first

  # repair on the global routes, which are updated for the changed nets
  global_route -start_incremental

  # The functional constraints hold scan_en at 0, and the repair passes over a constant net, so the scan
  # enable's tree is repaired with that hold lifted. Left alone, its net to the lanes' buffers reached
  # 852 ps (top route 14) and 354 ps (top route 17) at SS, over the 320 ps limit.
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  repair_timing -setup -setup_margin 5
  hold_repair 5
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion
  global_connect

  estimate_parasitics -global_routing
  set report [write_stage_report 9_groute]
  set setup [worst_slack -max -scene ss]
  set hold [worst_slack -min -scene ff]
  set overflow [overflow_count $congestion]
  set out [open $report a]
  puts $out [format "overflow %d gcell edges, setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" $overflow $setup $hold]
  close $out

  # detailed routing starts only from a global route without overflow and from timing within reach
  if {$overflow > 0 || $setup < $::env(ROUTE_SETUP_LIMIT) || $hold < $::env(ROUTE_HOLD_LIMIT)} {
    save_stage 9_groute_missed
    error [format "global route is not ready for detailed routing: overflow %d, setup %.1f ps, hold %.1f ps" \
      $overflow $setup $hold]
  }
  save_stage 9_groute
} else {
  # Detailed route on the guides of the stage before. Signal wires start at M2, as in global routing, and
  # reach the cells' M1 pins by V1 only: the router's M1 patches at the pins broke V0.M1.AUX.3 at three
  # cells and corner spacing at four (top sign-off 3 and the first route on the end rows).
  global_route -guide_file $::env(STAGE_DIR)/10_route.guide

  # decaps into the gaps beside the clock cells, H-tree taps, SRAMs and register files, ahead of the wires
  source $::env(FLOW_DIR)/decaps.tcl
  place_decaps
  check_placement -verbose

  detailed_route -output_drc $::env(STAGE_DIR)/reports/10_route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1

  # the rest of every row filled, in the threshold of its neighbours
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  check_placement -verbose
  global_connect
  check_supplies routed
  save_stage 10_route
}
