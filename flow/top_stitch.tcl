source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nlf_lane" *] { get_full_name $cell }]]
set lane_insts [lmap name $lanes { $block findInst $name }]

# every lane's scan enable from the top's
set scan_en [port_net $block scan_en]
foreach lane $lane_insts {
  set pin [$lane findITerm scan_en]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $scan_en
  if {$old ne "NULL" && $old ne $scan_en} {
    drop_dead $block $old
  }
}

# chains 0 to 3 are the lanes' core chains, passed through
foreach lane $lane_insts index {0 1 2 3} {
  stitch $block "scan_in\[$index\]" [list [list $lane "scan_in\[0\]" "scan_out\[0\]"]] "scan_out\[$index\]"
}

# chain 4 runs through the top's own core flops
set flops [domain_flops $block clk]
set firsts [first_stages $flops clk {rst_n ring_rst_n}]
set start_y [[[$block findBTerm "scan_in\[4\]"] getBBox] yCenter]
set order [chain_order $flops $firsts $start_y [expr {5 * $dbu}]]
stitch $block "scan_in\[4\]" $order "scan_out\[4\]"
report_chain "4 (clk)" $order

# Chain 5 runs through each lane's ring chain in turn, then the top's ring flops. The lanes come first
# so that each lane's scan input is driven as in the RTL (scan_in[5], then the lane before), which
# sign-off compares, and only the scan output behind the top's flops changes.
set flops [domain_flops $block ring_clk]
set firsts [first_stages $flops ring_clk {rst_n ring_rst_n}]
set order [lmap lane $lane_insts { list $lane "scan_in\[1\]" "scan_out\[1\]" }]
lappend order {*}[chain_order $flops $firsts $start_y [expr {5 * $dbu}]]
stitch $block "scan_in\[5\]" $order "scan_out\[5\]"
report_chain "5 (ring_clk)" $order

save_stage 5_stitch
