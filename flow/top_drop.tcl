# Run this in OpenROAD on the DEF, as sign-off's drop check is run: the router's own solver joins a
# block's pins to the grid otherwise, and read 5.4% on the floorplan where sign-off's read 1.8%.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# loads in milliwatts: each lane at its own run's power, each memory by its master, the top's own logic
proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set lane_mw [env_or LANE_MW 26.2]
set memory_mw [dict create fakeram_256x128 [env_or RAM_256X128_MW 3.0] fakeram_256x64 [env_or RAM_256X64_MW 2.0] \
  fakeregfile_128x64 [env_or REGFILE_MW 1.0]]
set logic_mw [env_or TOP_LOGIC_MW 10.0]
set supply 0.7

# Resistances in ohms a square and a cut: the platform's estimates at each layer's width, as the
# sign-off's drop check takes them. The platform gives M8 and M9 none, which stops the solver
# (PSM-0021), so they take the sign-off's 0.4 ohm a square.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# The top's own cells are not placed yet, and the solver takes an unfinished placement as a floorplan,
# which it solves far more coarsely. The cells are therefore dealt evenly over the row pieces that no
# macro covers, overlaps allowed, and share the top's logic power equally.
set macros {}
set cells {}
set lanes {}
set loaded_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
  }
  if {$name eq "nlf_lane"} {
    lappend lanes [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_mw * 1e-3}]
    set loaded_mw [expr {$loaded_mw + $lane_mw}]
  } elseif {[dict exists $memory_mw $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_mw $name] * 1e-3}]
    set loaded_mw [expr {$loaded_mw + [dict get $memory_mw $name]}]
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}

set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach macro $macros {
    if {[$macro yMin] >= [$box yMax] || [$macro yMax] <= [$box yMin]} {
      continue
    }
    set left {}
    foreach span $free {
      lassign $span x0 x1
      if {[$macro xMin] > $x0} {
        lappend left [list $x0 [expr {min($x1, [$macro xMin])}]]
      }
      if {[$macro xMax] < $x1} {
        lappend left [list [expr {max($x0, [$macro xMax])}] $x1]
      }
    }
    set free $left
  }
  foreach span $free {
    lassign $span x0 x1
    if {$x1 - $x0 >= 2000} {
      lappend pieces [list $row $x0 $x1]
    }
  }
}
set count 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    lassign [lindex $pieces [expr {$count % [llength $pieces]}]] row x0 x1
    set span [expr {max(1, $x1 - $x0 - [[$inst getMaster] getWidth])}]
    set site [[$row getSite] getWidth]
    set x [expr {$x0 + (($count / [llength $pieces]) * 7919 * $site) % $span}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x - $x % $site}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr count
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_mw * 1e-3 / [llength $cells]}]
}
set loaded_mw [expr {$loaded_mw + $logic_mw}]
puts [format "loads: %.1f mW in all, lanes %.1f mW each, the top's logic %.1f mW over %d cells, %d of them dealt to %d row pieces" \
  $loaded_mw $lane_mw $logic_mw [llength $cells] $count [llength $pieces]]

# Each net is fed over its M9 straps, as the sign-off's drop check feeds a block over its pins on their
# highest layer. The pins become plain straps and a new pin holds the M9 shapes alone.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set sources {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {![llength $sources]} {
    error "$name has no M9 pin to feed it"
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$source
  }
  $pin setPlacementStatus FIRM

  set voltages $::env(REPORTS)/drop_$name.csv
  analyze_power_grid -net $name -voltage_file $voltages -enable_em -em_outfile $::env(REPORTS)/drop_${name}_current.csv

  # worst point on the net, and the worst on each lane and on the rest of the top
  set channel [open $voltages]
  gets $channel
  set worst {0 "" 0 0}
  set areas {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
    set area [expr {$instance in $lanes ? $instance : "top"}]
    if {![dict exists $areas $area] || $drop > [lindex [dict get $areas $area] 0]} {
      dict set areas $area [list $drop $x $y]
    }
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  close $channel
  lassign $worst drop instance x y
  puts [format "drop %s: %.3f%% (%.2f mV) at %s (%s, %s)" $name [expr {100 * $drop / $supply}] [expr {1000 * $drop}] $instance $x $y]
  foreach area [lsort [dict keys $areas]] {
    lassign [dict get $areas $area] drop x y
    puts [format "  %-6s %.3f%% at (%s, %s)" $area [expr {100 * $drop / $supply}] $x $y]
  }
}
