source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl

# the router's own settings for the top (ROUTER_SETTINGS)
source $::env(ROUTER_SETTINGS)

check_placement -verbose
check_supplies routed

# The final database, DEF and netlist. The router's extraction refuses a layout with faults left, so the
# parasitics are extracted from the DEF by OpenROAD in a step of their own (flow/extract.tcl).
save_stage final
