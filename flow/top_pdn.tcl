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

# Each memory's pin edge has an escape channel of at least 4 um in front of it, through which the
# wires to its pins turn north and south on M3 and M5. No supply stack stands in it or within 1.5 um
# inside the memory's edge, and the M5 straps stop short of it, since the channel holds no rows to feed:
# with the straps in place the global route overflowed at the north-west channel's mouth. The memories
# stay joined to the mesh through their M4 supply bars and the straps over them.
proc escape_channels {inner outer} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram_256x64}} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - $dbu}]
    set y1 [expr {[$box yMax] + $dbu}]
    # the pins stand on the master's west edge, which MY and R180 turn east
    if {[$inst getOrient] in {MY R180}} {
      set edge [$box xMax]
      lappend channels [list [expr {$edge - round($inner * $dbu)}] $y0 [expr {$edge + round($outer * $dbu)}] $y1 $edge 1]
    } else {
      set edge [$box xMin]
      lappend channels [list [expr {$edge - round($outer * $dbu)}] $y0 [expr {$edge + round($inner * $dbu)}] $y1 $edge -1]
    }
  }
  return $channels
}
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set channels [escape_channels 1.5 4.0]
if {[llength $channels] != 9} {
  error "expected nine memories with pin edges, found [llength $channels]"
}
set removed 0
set cut 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set layer [lindex [via_layers $box] 0]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      foreach channel $channels {
        lassign $channel x0 y0 x1 y1 edge side
        if {$x < $x0 || $x > $x1} {
          continue
        }
        if {[$box isVia] || $layer in {M3 M4 M6 M7}} {
          # stacks and their landing pieces
          if {$layer in {M2 M3 M4 M5 M6 M7} && $y >= $y0 && $y <= $y1} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        } elseif {$layer eq "M5" && ($x - $edge) * $side > 0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          # straps in front of the pin edge, cut round the channel
          set type [$box getWireShapeType]
          set tech_layer [$box getTechLayer]
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
          odb::dbSBox_destroy $box
          if {$by0 < $y0} {
            odb::dbSBox_create $swire $tech_layer $bx0 $by0 $bx1 $y0 $type
          }
          if {$by1 > $y1} {
            odb::dbSBox_create $swire $tech_layer $bx0 $y1 $bx1 $by1 $type
          }
          incr cut
          break
        }
      }
    }
  }
}
puts "escape channels: $removed supply vias and landing pieces taken out, $cut M5 straps cut"
if {!$removed || !$cut} {
  error "no supply via or strap stood in the escape channels: the grid has changed"
}
