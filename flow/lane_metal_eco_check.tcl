read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# the whole lane against the rules, since the scratch session saw the tap windows cut
set block [ord::get_db_block]
drt::check_drc -output_file $::env(STAGE_DIR)/reports/eco_check_drc.rpt
set count 0
set in [open $::env(STAGE_DIR)/reports/eco_check_drc.rpt]
while {[gets $in line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr count
  }
}
close $in
set out [open $::env(STAGE_DIR)/reports/eco_check.txt w]
puts $out "rule violations in the spliced lane: $count"
close $out
if {$count > 0} {
  error "the spliced lane breaks $count rules, see reports/eco_check_drc.rpt"
}

write_db $::env(STAGE_DIR)/eco_routed.odb
