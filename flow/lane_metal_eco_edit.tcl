read_db $::env(DB_IN)
source $::env(ECO_PATCH)

# the netlist changes, with every wire still as released
write_def $::env(STAGE_DIR)/eco_edited.def

# pin shapes, by which the wiring is cut and joined
set out [open $::env(STAGE_DIR)/eco_pins.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        puts $out "[$inst getName] [[$iterm getMTerm] getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
