# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the spine and channel, M5 straps there, and a mesh on M8 and M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks from M5 to M8 take cuts at a 0.078 um pitch and M8 to M9 at 0.114 um, since the default
# arrays break the deck's V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes take their supply from the mesh through stacks down to their M5 pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells nlf_lane
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078}

# SRAMs join the M5 straps from their M4 supply bars
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Every east-west wire of the spine crosses the register files on M6, and next to the files' pin edges
# the same M6 tracks carry the wires that turn down to the pins. The stacks from the M5 straps to the
# M8 pairs take M6 and M7 tracks there, and the router left shorts under them. The stacks within
# 1.5 um of a file's or the table's pin edge come out: the straps there stay joined to the mesh through
# the memories' M4 supply bars and their other straps, and through their own stacks beyond the memory.
proc pin_edge_bands {margin} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram_256x64}} {
      continue
    }
    set box [$inst getBBox]
    # the pins stand on the master's west edge, which MY and R180 turn east
    set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
    set half [expr {round($margin * $dbu)}]
    lappend bands [list [expr {$edge - $half}] [$box yMin] [expr {$edge + $half}] [$box yMax]]
  }
  return $bands
}
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set bands [pin_edge_bands 1.5]
if {[llength $bands] != 9} {
  error "expected nine memories with pin edges, found [llength $bands]"
}
set removed 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      # the stacks' vias, and their landing pieces on M6 and M7, where the grid has no straps
      if {[$box isVia]} {
        if {[lindex [via_layers $box] 0] ni {M5 M6 M7}} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "supply vias and landing pieces from M5 to M8 taken out beside the memories' pin edges: $removed"
if {!$removed} {
  error "no supply via stood beside the memories' pin edges: the grid has changed"
}
