# worst setup paths of the expansion's allocation loop on the placed lane, at SS with the
# sign-off's derates and uncertainty and placement parasitics
source $::env(FLOW_DIR)/lane_load.tcl
estimate_parasitics -placement

set loop_ends [get_pins -hierarchical {u_back.u_expand.active_remaining*/D u_back.u_expand.active_valid*/D
  u_back.u_expand.active_position*/D u_back.u_expand.waiting_valid*/D u_back.u_expand.record_copied*/D}]
set report $::env(STAGE_DIR)/reports/loop_paths.txt
puts "loop endpoints: [llength $loop_ends]"
if {![llength $loop_ends]} {
  puts "no loop endpoints found"
  exit 1
}
report_checks -path_delay max -scene ss -to $loop_ends -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report

# register to register within the loop, from its state and the stage handshake
set loop_starts [get_pins -hierarchical {u_back.u_expand.active_*/CLK u_back.u_expand.waiting_*/CLK
  u_back.u_expand.record_copied*/CLK u_back.u_expand.held_*/CLK u_back.u_expand.compare_valid*/CLK
  u_back.u_expand.encode_valid*/CLK u_back.u_out_packer.*_phase*/CLK u_reader.filled*/CLK}]
report_checks -path_delay max -scene ss -from $loop_starts -to $loop_ends -group_path_count 5 \
  -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report

# the held record's counts and the compare stage, fed by the loop's selects
report_checks -path_delay max -scene ss -through [get_pins -hierarchical u_back.u_expand.held_*/QN] \
  -digits 1 >> $report
report_checks -path_delay max -scene ss -to [get_pins -hierarchical u_back.u_expand.compare_*/D] \
  -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay max -scene ss -digits 1 >> $report
puts "wrote $report"
