source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl

# the router's own settings for the top (ROUTER_SETTINGS)
source $::env(ROUTER_SETTINGS)

check_placement -verbose
check_supplies routed

# A Verilog netlist can't hold a net and an instance of one name, as the clock tree stage gave its pad
# buffers and their output nets, so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# The final database, DEF and netlist. The router's extraction refuses a layout with faults left, so the
# parasitics are extracted from the DEF by OpenROAD in a step of their own (flow/extract.tcl).
save_stage final
