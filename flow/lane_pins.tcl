# Pin plan on the spine edge (east in R0). The output, distribution, progress and error pins take the
# 70 um nearest the channel (south), which every orientation maps into the spine's crossing band, with
# the outputs spread evenly among the others. The reset, ring and scan pins take the far (north) end.
set band 70.0
set far_span 20.0

set outputs {}
foreach name {out_valid out_keep out_child_valid out_window_end out_index} {
  lappend outputs {*}[bus $name]
}
set near {}
foreach pattern {dist_win_* dist_vld_* prog_* out_ready err_*} {
  lappend near {*}[bus $pattern]
}
set far {}
foreach pattern {rst_n ring_rst_n ring_clk ring_lane_id ring_in_* ring_out_* scan_en scan_in scan_out} {
  lappend far {*}[bus $pattern]
}

set total [expr {[llength $outputs] + [llength $near] + [llength $far]}]
set expected [expr {[llength [get_ports *]] - 1}]
if {$total != $expected} {
  error "pin order names $total ports, the lane has $expected besides clk"
}

# slots on M4 tracks between two heights, ends included
set track 0.048
set offset 0.012
proc slots {count from to} {
  upvar track track offset offset
  set first [expr {ceil(($from - $offset) / $track)}]
  set last [expr {floor(($to - $offset) / $track)}]
  if {$last - $first + 1 < $count} {
    error "$count pins do not fit on the M4 tracks from $from to $to um"
  }
  set pitch [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0}]
  set heights {}
  for {set slot 0} {$slot < $count} {incr slot} {
    lappend heights [expr {$offset + $track * round($first + $slot * $pitch)}]
  }
  return $heights
}

# channel end
set count [expr {[llength $outputs] + [llength $near]}]
set taken_outputs 0
set taken_near 0
set slot 0
foreach y [slots $count 1.0 $band] {
  if {$taken_outputs * $count < ($slot + 1) * [llength $outputs] && $taken_outputs < [llength $outputs]} {
    set port [lindex $outputs $taken_outputs]
    incr taken_outputs
  } else {
    set port [lindex $near $taken_near]
    incr taken_near
  }
  place_pin -pin_name $port -layer M4 -location [list $width $y] -force_to_die_boundary
  incr slot
}

# far end
foreach port $far y [slots [llength $far] [expr {$height - 1.0 - $far_span}] [expr {$height - 1.0}]] {
  place_pin -pin_name $port -layer M4 -location [list $width $y] -force_to_die_boundary
}

# core clock at the middle of the channel edge, for the tap of the top's H-tree
set x [expr {0.012 + 0.048 * round(($width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $x 0] -force_to_die_boundary
