# Rows of a horizontal layer that the supply stacks take: the stacks' landing pieces on that layer run in
# bands under the M8 straps across the whole die, so a pin wire on such a track meets a stack.
proc supply_bands {layer} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bands {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  return $bands
}

# evenly over a stretch of an edge, on the tracks of the layer that no supply stack takes
proc spread {ports layer edge from to} {
  upvar #0 width width height height
  set track [dict get {M5 0.048 M6 0.064 M7 0.064} $layer]
  set offset [dict get {M5 0.012 M6 0.016 M7 0.016} $layer]
  set free {}
  set bands [expr {$edge in {west east} ? [supply_bands $layer] : {}}]
  # a single pin goes on the first track at or after its place
  set last [expr {max($to, $offset + ceil(($from - $offset) / $track) * $track)}]
  for {set index [expr {int(ceil(($from - $offset) / $track))}]} {$offset + $index * $track <= $last + 1e-6} {incr index} {
    set along [expr {$offset + $index * $track}]
    set clear 1
    foreach band $bands {
      if {$along > [lindex $band 0] - 0.1 && $along < [lindex $band 1] + 0.1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $along
    }
  }
  set count [llength $ports]
  if {$count > [llength $free]} {
    error "$count pins do not fit on the [llength $free] free $layer tracks of the $edge edge from $from to $to um"
  }
  set step [expr {$count > 1 ? ([llength $free] - 1) / double($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set along [lindex $free [expr {round($index * $step)}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $width $along] }
      north { set location [list $along $height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# The input stream spreads over the whole west edge and the four output streams over the whole east
# edge, both on M6, which crosses the lanes. The north lanes' outputs (0 and 1) take the north half of
# the east edge, bit by bit in turn, and the south lanes' the south half. Ring and scan pins sit on the
# north edge over the spine, and the core clock and reset at the south centre.

# west edge
set data [bus s_axis_tdata]
set west [concat [lrange $data 0 255] [bus s_axis_tvalid] [bus s_axis_tready] [bus s_axis_tlast] \
  [bus s_axis_tuser] [lrange $data 256 end]]
spread $west M6 west 1.0 [expr {$height - 1.0}]

# east edge
proc stream {lane} {
  concat [bus out${lane}_valid] [bus out${lane}_ready] [bus out${lane}_keep] [bus out${lane}_child_valid] \
    [bus out${lane}_window_end] [bus out${lane}_index]
}
proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged {*}[concat $a $b]
  }
  return $merged
}
set middle [expr {$height / 2}]
spread [interleave [stream 2] [stream 3]] M6 east 1.0 [expr {$middle - 1.0}]
spread [interleave [stream 0] [stream 1]] M6 east [expr {$middle + 1.0}] [expr {$height - 1.0}]

# north edge over the spine
set north [concat [bus ring_in_valid] [bus ring_in_data] [bus ring_clk] [bus ring_rst_n] \
  [bus ring_out_valid] [bus ring_out_data] [bus scan_en] [bus scan_in] [bus scan_out]]
spread $north M5 north [expr {$spine_west + 1.0}] [expr {$spine_east - 1.0}]

# south centre
spread [bus clk] M7 south $centre $centre
spread [bus rst_n] M5 south [expr {$centre + 2.0}] [expr {$centre + 2.0}]

set placed [llength [concat $west [stream 0] [stream 1] [stream 2] [stream 3] $north [bus clk] [bus rst_n]]]
set signals [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] { get_full_name $port }] {^(VDD|VSS)$}]]
if {$placed != $signals} {
  error "pin plan places $placed of $signals signal ports"
}
