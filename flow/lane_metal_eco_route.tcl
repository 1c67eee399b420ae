# Scratch session on a DEF in which every released wire is a special wire, so that the router sees
# them as fixed shapes and routes the new connections alone. The router moves wires of the nets that it
# loads, whatever their type, so held nets must not be routable here.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DIR)/eco_scratch.def

set_routing_layers -signal M2-M3
global_route -guide_file $::env(STAGE_DIR)/eco_scratch.guide -verbose
detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_route_drc.rpt -droute_end_iter 64 \
  -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1

write_def $::env(STAGE_DIR)/eco_scratch_routed.def
