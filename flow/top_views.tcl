# Hand-off views of the final top, one corner a session: its timing model from the extracted wires and
# the lanes' views of the same corner, and its abstract (with the slow corner). The constraints are read
# without their driving cells (NLF_NO_DRIVERS), which the timing model would count into every arc.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set views $::env(VIEWS_DIR)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
write_timing_model -library_name nlf_top_$::env(CORNER) -cell_name nlf_top $views/nlf_top_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/nlf_top.lef
}
