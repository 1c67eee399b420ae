set level $::env(LEVEL)
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

# a check that cannot run fails
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  result read 0 $message
  finish
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# the specification's routing limits
set limits [read [open $::env(LIMITS)]]
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer]} {
  result limits 0 "no \[routing\] top_layer and top_supply_layer in $::env(LIMITS)"
  finish
}
proc layer_number {name} {
  string range $name 1 end
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return tap
  }
  if {[regexp {^SDF[HL]x} $name]} {
    return scan
  }
  if {[regexp {^DFF} $name]} {
    return flop
  }
  return logic
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# pins of a port pattern as {name layer x y}, supplies only where the pattern names them
proc pins {pattern {except {}}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || $name in $except} {
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND} && $pattern eq "*"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend found [list [$bterm getName] [[$box getTechLayer] getName] \
          [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
  return $found
}

proc edge_of {x y} {
  global die_width die_height
  set tolerance 0.5
  if {$x < $tolerance} { return west }
  if {$x > $die_width - $tolerance} { return east }
  if {$y < $tolerance} { return south }
  if {$y > $die_height - $tolerance} { return north }
  return inside
}

# pins of a pattern all on one edge and layer, spread over a share of the stretch from low to high
proc check_pins {name pattern edge layer low high share {except {}}} {
  set found [pins $pattern $except]
  if {![llength $found]} {
    result $name 0 "no pins match $pattern"
    return
  }
  set wrong {}
  set along {}
  foreach pin $found {
    lassign $pin port pin_layer x y
    if {[edge_of $x $y] ne $edge || $pin_layer ne $layer} {
      lappend wrong "$port ([edge_of $x $y], $pin_layer)"
    }
    lappend along [expr {$edge in {west east} ? $y : $x}]
    if {[lindex $along end] < $low - 0.5 || [lindex $along end] > $high + 0.5} {
      lappend wrong "$port outside [format %.1f $low] to [format %.1f $high] um"
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along]}]
  set need [expr {$share * ($high - $low)}]
  set ok [expr {![llength $wrong] && $span >= $need}]
  set detail "[llength $found] pins on the $edge edge on $layer over [format %.1f $span] um"
  if {$need > 0} {
    append detail " (at least [format %.1f $need])"
  }
  if {[llength $wrong]} {
    append detail ", wrong: [lrange $wrong 0 4]"
  }
  result $name $ok $detail
}

# pins of some patterns on one edge and layer, each above low and at most at high along the edge
proc pins_along {name patterns edge layer low high} {
  set found {}
  set wrong {}
  foreach pattern $patterns {
    set matched [pins $pattern]
    if {![llength $matched]} {
      lappend wrong "no $pattern pins"
    }
    lappend found {*}$matched
  }
  set found [lsort -unique $found]
  set positions {}
  foreach pin $found {
    lassign $pin port pin_layer x y
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend positions $along
    if {[edge_of $x $y] ne $edge || $pin_layer ne $layer} {
      lappend wrong "$port ([edge_of $x $y], $pin_layer)"
    } elseif {$along <= $low || $along > $high} {
      lappend wrong "$port at [format %.2f $along] um"
    }
  }
  set detail "[llength $found] pins on the $edge edge on $layer"
  if {[llength $positions]} {
    append detail " at [format %.2f [tcl::mathfunc::min {*}$positions]] to [format %.2f [tcl::mathfunc::max {*}$positions]] um"
  }
  append detail ", allowed above [format %.2f $low] and up to [format %.2f $high] um"
  if {[llength $wrong]} {
    append detail ", [llength $wrong] wrong: [lrange $wrong 0 4]"
  }
  result $name [expr {![llength $wrong]}] $detail
  return $positions
}

# routing layers
proc check_layers {} {
  global top_layer top_supply_layer
  set high {}
  foreach pin [pins *] {
    if {[layer_number [lindex $pin 1]] > [layer_number $top_layer]} {
      lappend high [lindex $pin 0]
    }
  }
  result pin_layers [expr {![llength $high]}] "signal pins up to $top_layer[expr {[llength $high] ? ", above: [lrange $high 0 4]" : ""}]"
  set highest 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          set highest [expr {max($highest, [layer_number [$layer getName]])}]
        }
      }
    }
  }
  result supply_layers [expr {$highest > 0 && $highest <= [layer_number $top_supply_layer]}] \
    "supply wiring up to M$highest, limit $top_supply_layer"
  set flow_layer $::env(TOP_LAYER)
  result flow_layers [expr {$flow_layer eq $top_layer}] "the flow routes up to $flow_layer, limit $top_layer"
}

# scan chains: each from its input port through SI to QN, and through blocks' scan pins, to its output port
proc next_on_chain {net} {
  set ends {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[kind $inst] eq "scan" && $pin eq "SI"} {
        lappend ends [list flop $inst]
      } elseif {[kind $inst] eq "macro" && [string match scan_in* $pin]} {
        lappend ends [list block $inst $pin]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $ends
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set name [[$source getMaster] getName]
    if {[regexp {^ICG} $name]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# D of a flop driven, through buffers and inverters, by a flop of another clock or an asynchronous port
proc first_stage {inst root} {
  global async_ports
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] in $async_ports}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[kind $driver] eq "scan"} {
      return [expr {[clock_root $driver] ne $root}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

# follows chain scan_in[index]; returns {flops blocks end} or an error text
proc trace_chain {index} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    error "scan_in\[$index\] drives nothing"
  }
  set net [$start getNet]
  set flops {}
  set blocks {}
  for {set step 0} {$step < 200000} {incr step} {
    set ends [next_on_chain $net]
    if {[llength $ends] != 1} {
      error "after [llength $flops] flops ([expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]) the chain reaches [llength $ends] scan inputs or outputs"
    }
    lassign [lindex $ends 0] kind object pin
    switch $kind {
      port {
        if {$object ne "scan_out\[$index\]"} {
          error "the chain ends at $object"
        }
        return [list $flops $blocks]
      }
      flop {
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      block {
        lappend blocks [list $object $pin]
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "the chain stops after [llength $flops] flops"
    }
  }
  error "the chain does not end"
}

# one chain: its clock root, its blocks in order, and its last flop no synchronizer first stage
proc check_chain {index root block_pins} {
  lassign [trace_chain $index] flops blocks
  set roots [lsort -unique [lmap flop $flops { clock_root $flop }]]
  set ok 1
  set detail "[llength $flops] flops"
  if {[llength $flops] && $roots ne [list $root]} {
    set ok 0
    append detail ", clocked by [join $roots {, }] instead of $root alone"
  }
  set through [lmap item $blocks { list [[lindex $item 0] getName] [lindex $item 1] }]
  if {$through ne $block_pins} {
    set ok 0
    append detail ", through [llength $through] blocks instead of [llength $block_pins]"
  } elseif {[llength $through]} {
    append detail " and [llength $through] blocks"
  }
  if {[llength $flops] && ![llength $blocks] && [first_stage [lindex $flops end] $root]} {
    set ok 0
    append detail ", ends on a synchronizer first stage ([[lindex $flops end] getName])"
  }
  result "chain_$index" $ok $detail
  return [llength $flops]
}

proc scan_flop_count {} {
  set count 0
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    switch [kind $inst] {
      scan { incr count }
      flop { incr plain }
    }
  }
  result scan_swap [expr {!$plain}] "$count scan flops, $plain plain flops left"
  return $count
}

# utilization: cells, taps and macros over the core
proc utilization {} {
  global core
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}
}

# cells of the given kinds whose boxes meet a region
proc cells_in {region kinds} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[kind $inst] in $kinds && [overlaps [box_um [$inst getBBox]] $region]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

if {$level eq "nlf_lane"} {
  set async_ports {}
  check outline {
    set rows [expr {$die_height / 0.27}]
    set steps [expr {$die_width / 0.432}]
    set whole [expr {abs($rows - round($rows)) < 1e-3 && abs($steps - round($steps)) < 1e-3}]
    result outline [expr {$whole && [$die xMin] == [$core xMin] && [$die dx] == [$core dx]}] \
      "[format %.3f $die_width] x [format %.3f $die_height] um, [format %.2f $rows] rows,\
      [format %.2f $steps] steps of 0.432 um across"
  }
  check utilization {
    set target $::env(PLACED_UTILIZATION)
    set tolerance $::env(PLACED_TOLERANCE)
    set value [utilization]
    result placed_utilization [expr {abs($value - $target) <= $tolerance}] \
      "[format %.2f $value] % of the core, target $target +/- $tolerance"
  }
  check macros {
    set windows [macros_of fakeram_256x128]
    set tiles [macros_of fakeram_256x64]
    set wrong {}
    foreach ram [concat $windows $tiles] {
      if {[$ram getOrient] ne "MY"} {
        lappend wrong "[$ram getName] [$ram getOrient]"
      }
    }
    result macro_orientation [expr {[llength $windows] == 2 && [llength $tiles] == 2 && ![llength $wrong]}] \
      "[llength $windows] fakeram_256x128 and [llength $tiles] fakeram_256x64, pins east (MY)[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"
    set columns [lsort -real -unique [lmap ram [concat $windows $tiles] { um [[$ram getBBox] xMin] }]]
    set gaps {}
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
      lappend gaps [format %.2f [expr {$right - $left - 16.72}]]
    }
    set ok [expr {[llength $columns] == 3 && [lindex $columns 0] < 0.01}]
    foreach gap $gaps {
      if {$gap < 7.0 || $gap > 9.0} {
        set ok 0
      }
    }
    result macro_columns $ok "columns at [join [lmap x $columns {format %.2f $x}] {, }] um, gaps $gaps um"
    set bottom [tcl::mathfunc::min {*}[lmap ram [concat $windows $tiles] { um [[$ram getBBox] yMin] }]]
    set top [tcl::mathfunc::max {*}[lmap ram [concat $windows $tiles] { um [[$ram getBBox] yMax] }]]
    set above [expr {$die_height - $top}]
    result pin_escape [expr {$bottom >= 10.0 && $above >= 10.0}] \
      "[format %.1f $bottom] um free below and [format %.1f $above] um above the SRAMs"
  }
  check keepouts {
    set found {}
    foreach ram [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64]] {
      lassign [box_um [$ram getBBox]] x0 y0 x1 y1
      lappend found {*}[cells_in [list [expr {$x0 - 0.5}] [expr {$y0 - 0.5}] [expr {$x1 + 0.5}] [expr {$y1 + 0.5}]] {logic flop scan}]
    }
    set columns [lsort -real -unique [lmap ram [macros_of fakeram_256x128] { um [[$ram getBBox] xMin] }]]
    lassign [box_um [[lindex [macros_of fakeram_256x128] 0] getBBox]] - y0 - y1
    foreach x $columns {
      lappend found {*}[cells_in [list [expr {$x + 16.72}] $y0 [expr {$x + 16.72 + 7.0}] $y1] {logic flop scan}]
    }
    set found [lsort -unique $found]
    result keepouts [expr {![llength $found]}] "[llength $found] cells in SRAM halos or the channels between columns[expr {[llength $found] ? ": [lrange $found 0 4]" : ""}]"
  }
  check pins {
    check_pins spine_pins * east M4 0 $die_height 0.0 clk
    set near [pins_along near_pins {out_* dist_* prog_* err_*} east M4 0 70.0]
    set highest [expr {[llength $near] ? [tcl::mathfunc::max {*}$near] : 0.0}]
    pins_along far_pins {ring_* scan_* rst_n ring_rst_n} east M4 $highest $die_height
    set clock [pins clk]
    lassign [lindex $clock 0] - layer x y
    result clock_pin [expr {[llength $clock] == 1 && [edge_of $x $y] eq "south" && abs($x - $die_width / 2) < 1.0 && $layer eq "M5"}] \
      "clk on the [edge_of $x $y] edge at [format %.2f $x] um on $layer, middle [format %.2f [expr {$die_width / 2}]]"
    set supply [pins V*]
    set layers [lsort -unique [lmap pin $supply { lindex $pin 1 }]]
    result supply_pins [expr {$top_supply_layer in $layers && [layer_number [lindex [lsort $layers] end]] <= [layer_number $top_supply_layer]}] \
      "supply pins on [join $layers {, }]"
  }
  check layers { check_layers }
  check chains {
    set total [scan_flop_count]
    set chained [check_chain 0 clk {}]
    incr chained [check_chain 1 ring_clk {}]
    result chain_cover [expr {$chained == $total}] "$chained of $total scan flops on the two chains"
  }
} elseif {$level eq "nlf_top"} {
  set lanes [macros_of nlf_lane]
  set lane_box [box_um [[lindex $lanes 0] getBBox]]
  set lane_width [expr {[lindex $lane_box 2] - [lindex $lane_box 0]}]
  set lane_height [expr {[lindex $lane_box 3] - [lindex $lane_box 1]}]
  set spine_west $lane_width
  set spine_east [expr {$die_width - $lane_width}]
  set centre [expr {$die_width / 2}]
  set channel_south $lane_height
  set channel_north [expr {$die_height - $lane_height}]
  set async_ports {rst_n ring_rst_n}

  check outline {
    set channel [expr {$channel_north - $channel_south}]
    set spine [expr {$spine_east - $spine_west}]
    set ratio [expr {$die_width / $die_height}]
    result outline [expr {$channel > 0 && $channel <= 10.0 && $spine >= 40.0 && $ratio >= 1.2 && $ratio <= 1.45}] \
      "[format %.1f $die_width] x [format %.1f $die_height] um ([format %.2f [expr {$die_width / $die_height}]]:1),\
      spine [format %.2f $spine] um, channel [format %.2f $channel] um"
  }
  check spine {
    set area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "nlf_lane"} {
        set box [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
      }
    }
    set value [expr {100.0 * $area / (($spine_east - $spine_west) * $die_height)}]
    result spine_utilization [expr {$value <= 70.0}] "[format %.1f $value] % of the spine, at most 70"
  }
  check lanes {
    set wrong {}
    foreach lane $lanes place {{0 north R0} {east north MY} {0 0 MX} {east 0 R180}} {
      lassign $place x y orientation
      set x [expr {$x eq "east" ? $spine_east : 0}]
      set y [expr {$y eq "north" ? $channel_north : 0}]
      lassign [box_um [$lane getBBox]] x0 y0
      if {abs($x0 - $x) > 0.1 || abs($y0 - $y) > 0.1 || [$lane getOrient] ne $orientation} {
        lappend wrong "[$lane getName] at [format %.2f $x0] [format %.2f $y0] [$lane getOrient]"
      }
    }
    result lane_places [expr {[llength $lanes] == 4 && ![llength $wrong]}] \
      "[llength $lanes] lanes: NW R0, NE MY, SW MX, SE R180[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"
  }
  check regfiles {
    set regfiles [macros_of fakeregfile_128x64]
    set north 0
    set south 0
    set wrong {}
    foreach ram $regfiles {
      lassign [box_um [$ram getBBox]] x0 y0 x1 y1
      set side [expr {($x0 + $x1) / 2 < $centre ? "west" : "east"}]
      set outward [expr {$side eq "west" ? {R0 MX} : {MY R180}}]
      if {[$ram getOrient] ni $outward || abs(($side eq "west" ? $x1 : $x0) - $centre) > 1.0} {
        lappend wrong "[$ram getName] $side [$ram getOrient]"
      }
      if {$y0 >= $channel_north - 0.01} {
        incr north
      } elseif {$y1 <= $channel_south + 0.01} {
        incr south
      } else {
        lappend wrong "[$ram getName] in the channel row"
      }
    }
    result regfiles [expr {[llength $regfiles] == 8 && $north == 4 && $south == 4 && ![llength $wrong]}] \
      "$north north and $south south of the channel, on the centre line, pins outward[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}]"
    set tables [macros_of fakeram_256x64]
    lassign [box_um [[lindex $tables 0] getBBox]] x0 y0 x1 y1
    result descriptor_table [expr {[llength $tables] == 1 && $die_height - $y1 < 2.0 && $x0 >= $spine_west && $x1 <= $spine_east}] \
      "at the north end of the spine, [format %.2f [expr {$die_height - $y1}]] um from the edge"
  }
  check keepouts {
    set found [concat \
      [cells_in [list 0 $channel_south $spine_west $channel_north] {logic flop scan}] \
      [cells_in [list $spine_east $channel_south $die_width $channel_north] {logic flop scan}]]
    set logic {}
    foreach name $found {
      if {![regexp {^(clk|ctree|CTS)} $name]} {
        lappend logic $name
      }
    }
    result channel [expr {![llength $logic]}] "[llength $logic] logic cells in the channel between the lanes[expr {[llength $logic] ? ": [lrange $logic 0 4]" : ""}]"
  }
  check pins {
    check_pins west_pins s_axis_* west M6 0 $die_height 0.9
    check_pins east_pins out* east M6 0 $die_height 0.9
    check_pins ring_pins ring_* north M5 $spine_west $spine_east 0.0
    check_pins scan_pins scan_* north M5 $spine_west $spine_east 0.0
    check_pins clock_pin clk south M7 [expr {$centre - 1.0}] [expr {$centre + 1.0}] 0.0
  }
  check layers { check_layers }
  check chains {
    set total [scan_flop_count]
    foreach index {0 1 2 3} lane $lanes {
      check_chain $index "" [list [list [$lane getName] "scan_in\[0\]"]]
    }
    set chained [check_chain 4 clk {}]
    incr chained [check_chain 5 ring_clk [lmap lane $lanes { list [$lane getName] "scan_in\[1\]" }]]
    result chain_cover [expr {$chained == $total}] "$chained of $total scan flops on chains 4 and 5"
  }
} else {
  result level 0 "unknown level $level"
}

finish
