source $::env(FLOW_DIR)/scan_stitch.tcl

# flops of a chain in shift order, read back from its scan output
proc chain_flops {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set steps [llength [$block getInsts]]
  while {[incr steps -1] > 0} {
    lassign [net_driver $net] kind driver
    if {$kind eq "bterm"} {
      if {[$driver getName] ne "scan_in\[$index\]"} {
        error "chain $index starts at [$driver getName]"
      }
      return [lreverse $flops]
    }
    if {$kind ne "iterm"} {
      error "chain $index has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $index passes [$inst getName] ([$master getName])"
    }
  }
  error "chain $index loops"
}

# net above a clock net: the input of its buffer, inverter or clock gate
proc clock_parent {net} {
  lassign [net_driver $net] kind driver
  if {$kind ne "iterm"} {
    return ""
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_clock_gate $master]} {
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    set input [$inst findITerm A]
  } else {
    return ""
  }
  set parent [$input getNet]
  expr {$parent eq "NULL" ? "" : $parent}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# flops under a clock net, kept once worked out
proc flops_below {net} {
  global clock_tree tree_flops
  if {![dict exists $tree_flops $net]} {
    set found {}
    foreach unit [dict get $clock_tree $net] {
      lassign $unit kind object
      if {$kind eq "flop"} {
        lappend found $object
      } else {
        lappend found {*}[flops_below $object]
      }
    }
    dict set tree_flops $net $found
  }
  dict get $tree_flops $net
}

# Depth-first walk of the clock tree, so that the chain leaves a branch only once it has taken every
# flop on it. At each net the next branch or flop is the one with a flop nearest the chain's end so far.
proc walk_tree {net} {
  global clock_tree flop_points chain_reach chain_order tree_nets
  set units [dict get $clock_tree $net]
  while {[llength $units]} {
    set best ""
    set index 0
    foreach unit $units {
      lassign $unit kind object
      foreach flop [expr {$kind eq "flop" ? [list $object] : [flops_below $object]}] {
        set length [manhattan $chain_reach [dict get $flop_points $flop]]
        if {$best eq "" || $length < $best} {
          set best $length
          set chosen $index
        }
      }
      incr index
    }
    lassign [lindex $units $chosen] kind object
    set units [lreplace $units $chosen $chosen]
    if {$kind eq "flop"} {
      lappend chain_order $object
      set chain_reach [dict get $flop_points $object]
    } else {
      walk_tree $object
    }
  }
  lappend tree_nets $net
}

# point of a chain position, the port buffers standing before the first flop and after the last
proc chain_point {index} {
  global chain_order flop_points chain_start chain_end
  if {$index < 0} {
    return $chain_start
  }
  if {$index >= [llength $chain_order]} {
    return $chain_end
  }
  dict get $flop_points [lindex $chain_order $index]
}

# Two-opt over the branches of one clock net: a run of whole branches is turned round wherever that
# shortens the chain, which keeps every branch in one piece.
proc untangle {net} {
  global clock_tree chain_order chain_index
  set ranges {}
  foreach unit [dict get $clock_tree $net] {
    lassign $unit kind object
    set members [expr {$kind eq "flop" ? [list $object] : [flops_below $object]}]
    set indices [lmap flop $members { dict get $chain_index $flop }]
    lappend ranges [list [tcl::mathfunc::min {*}$indices] [tcl::mathfunc::max {*}$indices]]
  }
  set ranges [lsort -integer -index 0 $ranges]
  set count [llength $ranges]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count} {incr first} {
      for {set last $first} {$last < $count} {incr last} {
        set from [lindex $ranges $first 0]
        set to [lindex $ranges $last 1]
        if {$from == $to} {
          continue
        }
        set gain [expr {[manhattan [chain_point [expr {$from - 1}]] [chain_point $from]] + \
          [manhattan [chain_point $to] [chain_point [expr {$to + 1}]]] - \
          [manhattan [chain_point [expr {$from - 1}]] [chain_point $to]] - \
          [manhattan [chain_point $from] [chain_point [expr {$to + 1}]]]}]
        if {$gain <= 0} {
          continue
        }
        set chain_order [lreplace $chain_order $from $to {*}[lreverse [lrange $chain_order $from $to]]]
        for {set index $from} {$index <= $to} {incr index} {
          dict set chain_index [lindex $chain_order $index] $index
        }
        set turned [lmap range [lreverse [lrange $ranges $first $last]] {
          list [expr {$from + $to - [lindex $range 1]}] [expr {$from + $to - [lindex $range 0]}]
        }]
        set ranges [lreplace $ranges $first $last {*}$turned]
        set improved 1
      }
    }
  }
}

# Each synchronizer first stage goes right in front of its second stage, as in the stitching after
# placement, so that no chain ends on a first stage.
proc keep_first_stages {order firsts} {
  foreach first $firsts {
    set second ""
    foreach inst $order {
      lassign [data_source [$inst findITerm D]] kind source
      if {$kind eq "flop" && $source eq $first} {
        set second $inst
        break
      }
    }
    if {$second eq ""} {
      continue
    }
    set order [lsearch -all -inline -not -exact $order $first]
    set at [lsearch -exact $order $second]
    set order [linsert $order $at $first]
  }
  return $order
}

# The ports have their buffers by now, and their own nets may not be touched: the chain starts behind
# the input's buffer and ends on the output buffer's input.
proc port_buffer_pin {block name pin} {
  set found {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend found [[$iterm getInst] findITerm $pin]
    }
  }
  if {[llength $found] != 1} {
    error "$name has [llength $found] port buffers"
  }
  lindex $found 0
}

proc restitch {block head flops tail} {
  set net $head
  foreach inst $flops {
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne $net} {
      $pin disconnect
      $pin connect $net
      if {$old ne "NULL"} {
        drop_dead $block $old
      }
    }
    set net [output_net $block [$inst findITerm QN]]
  }
  set old [$tail getNet]
  if {$old ne $net} {
    $tail disconnect
    $tail connect $net
    if {$old ne "NULL"} {
      drop_dead $block $old
    }
  }
}

# hold buffers that pad a scan input, alone or in a string of hold buffers
proc scan_hold_buffers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm Y] getNet]]
    set padded 0
    while {[llength $nets] && !$padded} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^hold[0-9]+$} [$load getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$load getMaster]]} {
          set padded 1
        }
      }
    }
    incr count $padded
  }
  return $count
}

# neighbours on one leaf net, on leaves under one net, and elsewhere, with the pin-to-pin wire length
proc chain_figures {flops} {
  global dbu
  set leaf 0
  set branch 0
  set apart 0
  set length 0
  set previous ""
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      set previous_net [[$previous findITerm CLK] getNet]
      if {$net eq $previous_net} {
        incr leaf
      } elseif {[clock_parent $net] eq [clock_parent $previous_net] && [clock_parent $net] ne ""} {
        incr branch
      } else {
        incr apart
      }
      set from [[$previous findITerm QN] getBBox]
      set to [[$inst findITerm SI] getBBox]
      incr length [expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}]
    }
    set previous $inst
  }
  format "%d flops, neighbours on one leaf net %d, on one branch %d, apart %d, %.0f um pin to pin" \
    [llength $flops] $leaf $branch $apart [expr {$length / double($dbu)}]
}

# chain 4, the top's clk flops
set flops [chain_flops $block 4]
if {[lsort $flops] ne [lsort [domain_flops $block clk]]} {
  error "chain 4 does not hold exactly the clk domain's scan flops"
}
if {[scan_hold_buffers $block]} {
  error "scan inputs are padded already: chain 4 must be stitched again ahead of hold repair"
}
set chain_before [chain_figures $flops]

set clock_tree {}
set tree_flops {}
set flop_points {}
set roots {}
set seen {}
foreach inst $flops {
  dict set flop_points $inst [inst_centre $inst]
  set net [[$inst findITerm CLK] getNet]
  dict lappend clock_tree $net [list flop $inst]
  while {![dict exists $seen $net]} {
    dict set seen $net 1
    set parent [clock_parent $net]
    if {$parent eq ""} {
      lappend roots [list net $net]
      break
    }
    dict lappend clock_tree $parent [list net $net]
    set net $parent
  }
}
dict set clock_tree root $roots

set head [port_buffer_pin $block "scan_in\[4\]" Y]
set tail [port_buffer_pin $block "scan_out\[4\]" A]
set chain_start [inst_centre [$head getInst]]
set chain_end [inst_centre [$tail getInst]]
set chain_reach $chain_start
set chain_order {}
set tree_nets {}
walk_tree root
if {[llength $chain_order] != [llength $flops]} {
  error "the clock tree walk met [llength $chain_order] of [llength $flops] flops"
}

# two rounds of two-opt, leaf nets first
set chain_index {}
set index 0
foreach inst $chain_order {
  dict set chain_index $inst $index
  incr index
}
foreach round {1 2} {
  foreach net $tree_nets {
    untangle $net
  }
}

set firsts [first_stages $flops clk {rst_n ring_rst_n}]
restitch $block [$head getNet] [keep_first_stages $chain_order $firsts] $tail
set chain_after [chain_figures [chain_flops $block 4]]

file mkdir $::env(STAGE_DIR)/reports
set out [open $::env(STAGE_DIR)/reports/8_cts_scan.txt w]
puts $out "chain 4 as stitched after placement: $chain_before"
puts $out "chain 4 by clock branch: $chain_after"
close $out
puts "scan chain 4 (clk) restitched by clock branch: $chain_after"
