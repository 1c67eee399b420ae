source $::env(FLOW_DIR)/load.tcl

# the router's own settings for the top (ROUTER_SETTINGS)
source $::env(ROUTER_SETTINGS)

set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]
set buffer_width [$buffer_master getWidth]

# lanes and their clock pins
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nlf_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
  error "expected four nlf_lane instances, found [llength $lanes]"
}
set lane_pins [lmap name $lanes { [$block findInst $name] findITerm clk }]
set channel_south [tcl::mathfunc::min {*}[lmap pin $lane_pins { [$pin getBBox] yMin }]]
set channel_north [tcl::mathfunc::max {*}[lmap pin $lane_pins { [$pin getBBox] yMax }]]
set channel_row [expr {(($channel_south + $channel_north) / 2) / $row_height * $row_height}]

# The lanes stand mirrored about the die's centre line, and the trunk runs up that line from the clock
# pin, so the pin plan must put the pin there.
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [[[$block findBTerm clk] getBBox] xCenter]
if {abs($clock_x - $centre) > $dbu / 2} {
  error [format "clock pin at x %.3f um is off the die's centre line at %.3f um" \
    [expr {$clock_x / double($dbu)}] [expr {$centre / double($dbu)}]]
}

# one clock buffer, fixed on the row grid, turned east to west where mirrored is set
proc clock_buffer {name x y input output {mirrored 0}} {
  global block buffer_master site_width row_height
  set inst [odb::dbInst_create $block $buffer_master $name]
  set x [expr {$x / $site_width * $site_width}]
  set flipped [expr {($y / $row_height) % 2}]
  $inst setOrient [lindex {R0 MX MY R180} [expr {$flipped + 2 * $mirrored}]]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# the clock's sinks before the tree: lane taps and the top's own registers, gates and SRAMs
set root_net [[$block findBTerm clk] getNet]
$root_net setDoNotTouch 0
set sinks [lsearch -all -inline -not -exact [$root_net getITerms] {}]
foreach pin $sinks {
  $pin disconnect
}

# Root at the clock pin, trunk north up the spine to the centre, and there one buffer for each half of
# the bar and one for the top's own tree. The two bar buffers stand mirrored about the centre line, so
# that the four taps see the same drive and the same wire.
set trunk [clock_net clk_trunk]
set bar_west [clock_net clk_bar_west]
set bar_east [clock_net clk_bar_east]
set local [clock_net clk_local]
# The root stands on the lowest row above the clock pin that is clear of the spine's south memories.
proc clear_row_above {x width} {
  global block
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach row [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + $width} {
      continue
    }
    set clear 1
    foreach macro $macros {
      if {$x < [$macro xMax] && [$macro xMin] < $x + $width && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
        set clear 0
      }
    }
    if {$clear} {
      return [$box yMin]
    }
  }
  error "no row above the clock pin is clear of the memories"
}
set root_x [expr {$clock_x - $buffer_width / 2}]
set buffers [list \
  [clock_buffer clk_root $root_x [clear_row_above $root_x $buffer_width] $root_net $trunk] \
  [clock_buffer clk_bar_west_buffer [expr {$centre - $buffer_width - $site_width}] $channel_row $trunk $bar_west 1] \
  [clock_buffer clk_bar_east_buffer [expr {$centre + $site_width}] $channel_row $trunk $bar_east] \
  [clock_buffer clk_local_buffer [expr {$centre - $buffer_width / 2}] [expr {$channel_row + $row_height}] $trunk $local]]

foreach pin $sinks {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq "nlf_lane"} {
    $pin connect [expr {[[$pin getBBox] xCenter] < $centre ? $bar_west : $bar_east}]
  } else {
    $pin connect $local
  }
}

# the buffers must stand on rows and clear of every macro
set rows [lmap row [$block getRows] { $row getBBox }]
foreach buffer $buffers {
  set box [$buffer getBBox]
  set on_row 0
  foreach row $rows {
    if {[$row xMin] <= [$box xMin] && [$box xMax] <= [$row xMax] && [$row yMin] == [$box yMin]} {
      set on_row 1
    }
  }
  if {!$on_row} {
    error "clock buffer [$buffer getName] is off the rows"
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      error "clock buffer [$buffer getName] overlaps [$inst getName]"
    }
  }
}

# The trunk and bar are wide and spaced, both for their resistance and to keep crosstalk off the taps.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
foreach net [list $root_net $trunk $bar_west $bar_east] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}

# the placement gives way to the fixed buffers
detailed_placement
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# tap arrivals at SS, with the top's own branch still ideal
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports
set report $::env(STAGE_DIR)/reports/7_htree.txt
set out [open $report w]
set arrivals {}
foreach name $lanes {
  with_output_to_variable text { report_arrival -digits 2 $name/clk }
  if {![regexp {\(clk \^\)\s+r\s+([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising arrival of clk at $name/clk"
  }
  lappend arrivals $late
  puts $out [format "%s/clk arrival %.2f to %.2f ps, slew %.1f ps" $name $early $late [get_property [get_pins $name/clk] slew_max]]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $out [format "lane taps within %.2f ps of each other, limit %.1f ps" $spread $::env(TAP_SPREAD_LIMIT)]
close $out
puts [read [open $report]]
if {$spread > $::env(TAP_SPREAD_LIMIT)} {
  error [format "lane taps spread over %.2f ps" $spread]
}

save_stage 7_htree
