# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# rails in the spine and channel, M5 straps there, and a mesh on M8 and M9 over the whole die
# The spine's M5 straps are 0.312 um wide so that each stack to M8 takes three columns of cuts. With
# 0.12 um straps and the stacks below, the register files dropped 2.7% at the power that sign-off
# gives them.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# Rails join the straps through two columns of cuts. Arrays across the whole strap left M3 no track
# under the straps, and the global router's last overflowing edges in the spine stood on those columns.
add_pdn_connect -grid top -layers {M2 M5} -max_columns 2

# Stacks from M5 to M8 take at most six rows of cuts at a 0.098 um pitch, so that their landing piece
# on M6 is 0.544 um tall (an odd multiple of 32 nm, as the deck wants, and the widest M6 of the
# router's width table) and the V6 and V7 arrays have the same rows: the M7 piece then reaches 11 nm
# past the V7 cuts at both ends. Columns stand 0.128 um apart, which makes the M7 piece 0.288 um wide
# under the spine's straps. M8 to M9 takes 0.114 um, since the default arrays break V8 spacing.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.128 0.098} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes carry M8 pairs of their own, one of them across the middle of the lanes' M5 supply pins. The
# drop analysis draws each pin's current at its middle, and the 0.12 um pin then takes most of the
# drop between there and the nearest stack. On the die's own 16 um pattern the lanes dropped 2.1% with
# these stacks, and with a pair across the middle 1.1%.
set lane [[ord::get_db] findMaster nlf_lane]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set pin_low Inf
set pin_high -Inf
foreach mpin [[$lane findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    set pin_low [expr {min($pin_low, [$box yMin] / double($dbu))}]
    set pin_high [expr {max($pin_high, [$box yMax] / double($dbu))}]
  }
}
set pin_middle [expr {($pin_low + $pin_high) / 2}]
# The lanes stand mirrored, so one strap offset serves all four only if the pins are centred.
if {abs($pin_middle - $lane_height / 2) > 0.05} {
  error "the lane's supply pins centre at [format %.3f $pin_middle] um of its [format %.3f $lane_height] um height"
}
set lane_strap 0.96
set lane_gap 0.5
set lane_pitch 16.0
# the offset places the first strap's centre line, and a pair starts with VSS
set lane_offset [expr {fmod($pin_middle - ($lane_strap + $lane_gap) / 2, $lane_pitch)}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells nlf_lane
add_pdn_stripe -grid lanes -layer M8 -width $lane_strap -spacing $lane_gap -pitch $lane_pitch -offset $lane_offset
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.128 0.098} -max_rows 6
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs join the M5 straps from their M4 supply bars
set memories {fakeregfile_128x64 fakeram_256x64}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $memories -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# landing pieces and V7 enclosure
set pieces 0
set stacks {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M6"} {
          set piece_height [$box dy]
          if {$piece_height > 544 || $piece_height % 64 != 32} {
            error "a landing piece on M6 at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])\
              is $piece_height nm tall, not an odd multiple of 32 nm up to 544"
          }
          incr pieces
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M6 M7}} {
        continue
      }
      set low Inf
      set high -Inf
      foreach shape [$box getViaBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "V7"} {
          set low [expr {min($low, [$shape yMin])}]
          set high [expr {max($high, [$shape yMax])}]
        } elseif {$layer eq "M7" && [[$via getBottomLayer] getName] eq "M6"} {
          set low [expr {min($low, [$shape yMin] + 11)}]
          set high [expr {max($high, [$shape yMax] - 11)}]
        }
      }
      dict lappend stacks "$name [$box getViaXY]" [list [[$via getBottomLayer] getName] $low $high]
    }
  }
}
dict for {place vias} $stacks {
  if {[llength $vias] != 2} {
    continue
  }
  set m7 [lsearch -inline -index 0 $vias M6]
  set v7 [lsearch -inline -index 0 $vias M7]
  if {[lindex $v7 1] < [lindex $m7 1] || [lindex $v7 2] > [lindex $m7 2]} {
    error "the V7 cuts of the stack at $place lack 11 nm of M7 beyond their ends"
  }
}
puts "supply stacks: $pieces landing pieces on M6, [dict size $stacks] stacks with V7 cuts"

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
