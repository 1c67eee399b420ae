source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

read_spef $::env(SPEF_IN)
write_stage_report eco_in

# every cell of the release stays where it is
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}
set touched {}

remove_fillers
global_route -start_incremental

# old cones of the changed registers
set eco_source [open $::env(ECO_CONE)]
set eco_lines [split [read $eco_source] "\n"]
close $eco_source
foreach line $eco_lines {
  if {[regexp {^set eco_} $line]} {
    eval $line
  }
}

# a database instance by its netlist name, whose brackets the database may hold escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_flop $master] && ![is_clock_gate $master]}
}

set cone {}
set queue {}
foreach name $eco_changed_registers {
  set inst [find_inst $name]
  lappend queue [[$inst findITerm D] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  lassign [net_driver $net] kind driver
  if {$kind ne "iterm"} {
    continue
  }
  set inst [$driver getInst]
  if {![is_gate $inst] || [dict exists $cone [$inst getName]]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# a gate goes only if everything that it drives goes too
set ends {}
foreach name $eco_changed_registers {
  dict set ends [[find_inst $name] getName] 1
}
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $cone] {
    set inst [dict get $cone $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set kept [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        set owner [[$load getInst] getName]
        if {[$load isInputSignal] && !([dict exists $cone $owner] || ([dict exists $ends $owner] && [[$load getMTerm] getName] eq "D"))} {
          set kept 1
        }
      }
      if {$kept} {
        set cone [dict remove $cone $name]
        set changed 1
        break
      }
    }
  }
}

set removed [open $::env(STAGE_DIR)/reports/eco_removed.txt w]
foreach name [lsort [dict keys $cone]] {
  puts $removed "$name [[[dict get $cone $name] getMaster] getName]"
}
close $removed

foreach name $eco_changed_registers {
  set iterm [[find_inst $name] findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
}
set dead_nets {}
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set dead_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
dict for {name net} $dead_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    dict set touched $name 1
  }
}
puts "old cones: [dict size $cone] gates removed"

# new cones from the synthesized netlist, read at the boundary from nets of the database
# made in the database under the escaped name that its other registers carry
proc add_register {name master} {
  set block [ord::get_db_block]
  odb::dbInst_create $block [[ord::get_db] findMaster [scan_twin $master]] [string map {[ \\[ ] \\]} $name]
}

proc boundary_net {kind name {pin ""}} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
      set load [lindex [$net getITerms] 0]
      if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        break
      }
      set net [[[$load getInst] findITerm Y] getNet]
    }
    return [$net getName]
  }
  set iterm [[find_inst $name] findITerm $pin]
  set net [output_net $block $iterm]
  return [$net getName]
}

foreach line $eco_lines {
  if {[regexp {^(add_register|make_instance|make_net|connect_pin) } $line]} {
    eval $line
  }
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    lappend added $inst
  }
}
puts "new cones: [llength $added] cells added"

# new cells at the mean of their placed neighbours, then legalized around the locked release cells
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner ne $inst && ([$owner isPlaced] || $pass > 0)} {
          lassign [$owner getLocation] x y
          if {[$owner isPlaced] || $x != 0 || $y != 0} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

proc lock_frozen {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen [$inst getName]] && [dict get $::frozen [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

foreach inst $added {
  $inst setPlacementStatus PLACED
}
lock_frozen LOCKED
detailed_placement
lock_frozen PLACED
check_placement -verbose

# clock and shift enable from the nearest register on a leaf of the core clock tree
set leaf_flops {}
foreach inst [domain_flops $block clk] {
  if {[dict exists $frozen [$inst getName]] && [string match clknet_leaf_*_clk [[[$inst findITerm CLK] getNet] getName]]} {
    lappend leaf_flops $inst
  }
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set new_flops {}
foreach name $eco_new_registers {
  set inst [find_inst $name]
  set neighbour [nearest $inst $leaf_flops]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend new_flops $inst
}

# the new flops join chain 0 in front of the nearest release flop, in nearest-neighbour order
set centre_x 0
set centre_y 0
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre [odb::dbInst_create $block [[lindex $new_flops 0] getMaster] eco_centre]
$centre setLocation [expr {$centre_x / [llength $new_flops]}] [expr {$centre_y / [llength $new_flops]}]
set next [nearest $centre $leaf_flops]
odb::dbInst_destroy $centre

set shift_net [[$next findITerm SI] getNet]
lassign [data_source [$next findITerm SI]] kind previous
if {$kind ne "flop" || [clock_root $previous] ne "clk"} {
  error "[$next getName] is not fed by a core clock flop on chain 0"
}
[$next findITerm SI] disconnect
dict set touched [$shift_net getName] 1
set order {}
set left $new_flops
set here $previous
while {[llength $left]} {
  set here [nearest $here $left]
  lappend order $here
  set left [lsearch -all -inline -not -exact $left $here]
}
foreach inst $order {
  [$inst findITerm SI] connect $shift_net
  set shift_net [output_net $block [$inst findITerm QN]]
}
[$next findITerm SI] connect $shift_net
puts "chain 0: [llength $order] flops after [$previous getName], before [$next getName]"

# timing repair on the new cells and nets alone
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    set_dont_touch [get_cells [string map {\\[ [ \\] ]} [$inst getName]]]
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
lock_frozen LOCKED
detailed_placement
lock_frozen PLACED
check_placement -verbose

# rewire what changed
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to reroute: $rerouted"

set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc.rpt -droute_end_iter 64 \
  -bottom_routing_layer M1 -top_routing_layer $::env(TOP_LAYER) -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies routed

write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef
set report [write_stage_report final]
set out [open $report a]
puts $out [format "setup WNS without ring_lane_id %.1f ps" [gate_slack]]
close $out
