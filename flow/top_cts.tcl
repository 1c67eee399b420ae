source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl
source $::env(FLOW_DIR)/top_hold.tcl

# the router's own settings for the top (ROUTER_SETTINGS)
source $::env(ROUTER_SETTINGS)
source scripts/clock_figures.tcl

set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name: the H-tree must be built first"
  }
  return $net
}

# clock gates under a net, whose gated nets get their own trees
proc gated_nets {net} {
  set gated {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gated [[$inst findITerm GCLK] getNet]
    }
  }
  return $gated
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops and
# costing hold buffers on every SRAM input. They come off the clock while the tree is built and are hung
# on the register tree afterwards.
set local [net_named clk_local]
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "nlf_lane"} {
    continue
  }
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq $local} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "SRAM [$inst getName] has no clock pin on clk_local"
  }
  foreach pin $pins {
    $pin disconnect
  }
  lappend rams [list $inst $pins]
}

# Placement keeps every port's net from repair, the clock pins' too, but the ring tree starts on its
# pin's net.
set ring [[$block findBTerm ring_clk] getNet]
$ring setDoNotTouch 0

# The gated trees are built first, so that the trees above them are balanced with the time behind each
# clock gate. Built in one call, the ungated registers came out 200 ps ahead of the gated ones.
set gated [concat [gated_nets $local] [gated_nets $ring]]
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {[llength $gated]} {
  puts "gated trees on [llength $gated] nets"
  clock_tree_synthesis -clk_nets [lmap net $gated { $net getName }] -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 20 \
    -apply_ndr none
}

# The top's own tree below the centre and the ring clock's from its pin on the north edge. Only the
# H-tree keeps a wide rule, because the spine's centre line is short of horizontal tracks and the
# global router dropped the trees' double spacing there anyway.
clock_tree_synthesis -clk_nets [list [$local getName] [$ring getName]] -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 20 -apply_ndr none

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net above the nearest leaf
# buffer, so that it is clocked with the flops around it.
set leaves {}
set nets [list $local]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  set driver [$net getFirstOutput]
  if {$flops && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}

set ram_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
foreach ram $rams {
  lassign $ram inst pins
  set box [$inst getBBox]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { [$pin getBBox] xCenter }]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { [$pin getBBox] yCenter }]] / [llength $pins]}]
  set best ""
  foreach buffer $leaves {
    lassign [$buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "the clk tree has no leaf for [$inst getName]"
  }
  set feed [[$best findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$name]
  set net [odb::dbNet_create $block clknet_ram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - [$ram_buffer getWidth] - $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $buffer setLocation $x [expr {$y / $row_height * $row_height}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s through %s, %.1f um from %s" [$inst getName] [$feed getName] [$buffer getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
}
detailed_placement

# Balance
# The lanes' registers are clocked the lane's insertion after their taps. Its view gives that insertion
# once the lane has a tree; the placed lane's view has none, and LANE_INSERTION stands in for it. The
# top's own branch is then delayed by a chain of buffers on the channel rows above the centre, until
# its mean arrival at SS meets the lanes'.
proc lane_view_insertion {slew} {
  set views [lsearch -all -inline -glob $::env(SLOW_LIBS) *nlf_lane_SS.lib]
  if {[llength $views] != 1} {
    error "expected one slow lane view among the libraries, found [llength $views]"
  }
  set file [open [lindex $views 0]]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 10}]]
  set body [string range $text $start $end]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $type]
    if {![regexp $pattern $body -> template values]} {
      return 0
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend paths [lindex $values 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : \w+;\s*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "no template $template in the lane view"
    }
    set index [split $index ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend paths $value
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nlf_lane" *] { get_full_name $cell }]]
set taps [lmap name $lanes { get_property [get_pins $name/clk] arrival_max_rise }]
set tap [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]
set tap_slew [tcl::mathfunc::max {*}[lmap name $lanes { get_property [get_pins $name/clk] slew_max }]]
set insertion [lane_view_insertion $tap_slew]
if {$insertion > 0} {
  set insertion_source "the lane view's clock tree paths at [format %.1f $tap_slew] ps of slew"
} else {
  set insertion $::env(LANE_INSERTION)
  set insertion_source "assumed, since the lane view has no clock tree"
}

proc top_mean {} {
  set figures [clock_figures clk]
  dict get $figures {top flop} mean
}

proc lane_mean {} {
  global lanes insertion
  set taps [lmap name $lanes { get_property [get_pins $name/clk] arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + $insertion}
}

# one pad buffer ahead of a tree buffer's input, fixed on the row grid
proc pad_buffer {buffer name x row mirrored} {
  global block pad_master site_width row_height
  set input [[$buffer findITerm A] getNet]
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  set pad [odb::dbInst_create $block $pad_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  $input setDoNotTouch $kept
  $pad setOrient [lindex {R0 MX MY R180} [expr {($row / $row_height) % 2 + 2 * $mirrored}]]
  $pad setLocation [expr {$x / $site_width * $site_width}] $row
  $pad setPlacementStatus FIRM
  estimate_parasitics -placement
  return $pad
}

# The chain goes on the branch that is early: ahead of clk_local when the top's registers lead the
# lanes', or mirrored ahead of both bar buffers, on the rows below them, when they trail.
set pad_master [$db findMaster BUFx4f_ASAP7_75t_R]
set pad_width [$pad_master getWidth]
set pads {}
set local_buffer [$block findInst clk_local_buffer]
set bar_buffers [list [$block findInst clk_bar_west_buffer] [$block findInst clk_bar_east_buffer]]
set channel_row [lindex [$local_buffer getLocation] 1]
set before [top_mean]
set mean $before
set lanes_before [lane_mean]
set lanes_mean $lanes_before
set step 0
while {abs($lanes_mean - $mean) > $step / 2} {
  set index [expr {[llength $pads] / ($lanes_mean > $mean ? 1 : 2)}]
  if {$index >= 24} {
    error [format "the branches are still %.1f ps apart after 24 pad buffers" [expr {$lanes_mean - $mean}]]
  }
  set column [expr {$index / 12}]
  if {$lanes_mean > $mean} {
    set row [expr {$channel_row + (1 + $index % 12) * $row_height}]
    set x [expr {$centre + ($column ? 2 : -3) * $pad_width}]
    lappend pads [pad_buffer $local_buffer clk_pad_$index $x $row 0]
    set previous $mean
    set mean [top_mean]
    set step [expr {$mean - $previous}]
  } else {
    set row [expr {$channel_row - (2 + $index % 12) * $row_height}]
    set offset [expr {$site_width + (1 + 2 * $column) * $pad_width}]
    lappend pads [pad_buffer [lindex $bar_buffers 0] clk_bar_west_pad_$index [expr {$centre - $offset}] $row 1]
    lappend pads [pad_buffer [lindex $bar_buffers 1] clk_bar_east_pad_$index [expr {$centre + $offset - $pad_width}] $row 0]
    set previous $lanes_mean
    set lanes_mean [lane_mean]
    set step [expr {$lanes_mean - $previous}]
  }
}
foreach pad $pads {
  set_dont_touch [get_nets [[[$pad findITerm Y] getNet] getName]]
}
detailed_placement
check_placement -verbose

# scan chain 4 in clock-tree order, ahead of any hold padding
source $::env(FLOW_DIR)/scan_reorder.tcl

# port budgets follow the tree, then setup and hold repair
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_report 8_cts_tree

file mkdir $::env(STAGE_DIR)/reports
set out [open $::env(STAGE_DIR)/reports/8_cts_clocks.txt w]
foreach name $lanes arrival $taps {
  puts $out [format "%s/clk tap arrival %.1f ps at SS" $name $arrival]
}
puts $out [format "lane taps within %.1f ps, mean %.1f ps, slew up to %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] $tap $tap_slew]
puts $out [format "lane insertion %.1f ps at SS, %s" $insertion $insertion_source]
puts $out [format "top's own flops: mean %.1f ps before balancing, %.1f ps after; lanes' registers %.1f ps before, %.1f ps after; %d pad buffers" \
  $before [top_mean] $lanes_before [lane_mean] [llength $pads]]
lassign [clock_figure_lines [clock_figures clk $insertion] 595 100] lines failed
puts $out [join $lines "\n"]
lassign [clock_figure_lines [clock_figures ring_clk] 595 100] lines ring_failed
puts $out [join $lines "\n"]
foreach line [concat $failed $ring_failed] {
  puts $out "FAIL $line"
}
close $out

# Hold is repaired to 5 ps here as at global route, on top of the constraints' 8 ps of hold uncertainty.
# A margin of 12 ps (top cts 4) padded 4,200 ends here, most of them register-to-register paths that met
# hold by a few picoseconds.
repair_design
repair_timing -setup -setup_margin 10
set before_hold [stage_figures]
hold_repair 5
set after_hold [stage_figures]
detailed_placement
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies placed

estimate_parasitics -placement
set report [write_stage_report 8_cts]
set out [open $report a]
puts $out [format "hold repair: %d cells, %.1f um2, %.1f%% of cell area" \
  [expr {[dict get $after_hold cells] - [dict get $before_hold cells]}] \
  [expr {[dict get $after_hold area] - [dict get $before_hold area]}] \
  [expr {100.0 * ([dict get $after_hold area] - [dict get $before_hold area]) / [dict get $after_hold area]}]]
puts $out "hold buffers on scan inputs: [scan_hold_buffers $block]"
close $out
exec cat $::env(STAGE_DIR)/reports/8_cts_clocks.txt >> $report
exec cat $::env(STAGE_DIR)/reports/8_cts_scan.txt >> $report

save_stage 8_cts
