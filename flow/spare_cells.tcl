source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]

# One cluster stands in four rows, 2.3 um wide, so that it fits the 6.2 um escape channels between the
# top's register files, where cells stand too.
set cluster_rows {
  {flop_0 SDFHx1 xor2_0 XOR2x1 inv_0 INVx1 tiehi_0 TIEHIx1}
  {flop_1 SDFHx1 xnor2_0 XNOR2x1 inv_1 INVx1 tielo_0 TIELOx1}
  {aoi22_0 AOI22x1 aoi22_1 AOI22x1 nand2_0 NAND2x1 nand2_1 NAND2x1 buf_0 BUFx2}
  {oai22_0 OAI22x1 oai22_1 OAI22x1 nor2_0 NOR2x1 nor2_1 NOR2x1 buf_1 BUFx2}
}
set cluster_width 0
foreach cells $cluster_rows {
  set width 0
  foreach {kind cell} $cells {
    incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# Inputs that a metal change is most likely to keep at their tie stay on it: the NAND2, AOI22 and
# XNOR2 inputs on the high tie, the rest and the flops' D on the low one.
set high_kinds {nand2 aoi22 xnor2}

# grid over the region, in microns
lassign $::env(SPARE_REGION) region_x0 region_y0 region_x1 region_y1
set pitch_x $::env(SPARE_PITCH_X)
set pitch_y $::env(SPARE_PITCH_Y)
set snap [expr {$::env(SPARE_SNAP) * $dbu}]
set margin [expr {round($::env(SPARE_MACRO_MARGIN) * $dbu)}]
set columns [expr {round(($region_x1 - $region_x0) / $pitch_x)}]
set grid_rows [expr {round(($region_y1 - $region_y0) / $pitch_y)}]

# rows by their lower edge
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set origin [[$block getCoreArea] xMin]

# fixed cells and blockages are taken, and blocks with a margin
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
  lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free spans of the rows at one height
proc free_spans {y} {
  global rows taken row_height
  if {![dict exists $rows $y]} {
    return {}
  }
  set free {}
  foreach span [dict get $rows $y] {
    lassign $span x0 x1
    set cuts {}
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$by1 > $y && $by0 < $y + $row_height && $bx1 > $x0 && $bx0 < $x1} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set at $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $at} {
        lappend free [list $at [expr {min($cx0, $x1)}]]
      }
      set at [expr {max($at, $cx1)}]
    }
    if {$at < $x1} {
      lappend free [list $at $x1]
    }
  }
  return $free
}

proc intersect {spans others} {
  set result {}
  foreach span $spans {
    foreach other $others {
      set lo [expr {max([lindex $span 0], [lindex $other 0])}]
      set hi [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# the left edge on the site grid nearest to a centre, within the spans
proc nearest_x {spans centre width} {
  global site_width origin
  set want [expr {$origin + round(($centre - $width / 2.0 - $origin) / double($site_width)) * $site_width}]
  set best ""
  foreach span $spans {
    set lo [expr {$origin + int(ceil(([lindex $span 0] - $origin) / double($site_width))) * $site_width}]
    set hi [expr {$origin + int(floor(([lindex $span 1] - $width - $origin) / double($site_width))) * $site_width}]
    if {$hi < $lo} {
      continue
    }
    set x [expr {min(max($want, $lo), $hi)}]
    if {$best eq "" || abs($x - $want) < abs($best - $want)} {
      set best $x
    }
  }
  return $best
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_en eq "NULL"} {
  error "no net on the clock port $::env(SPARE_CLOCK) or on scan_en"
}

proc place_row {cluster cells x y nets} {
  global block db high_kinds clock_net scan_en rows
  set orient [lindex [dict get $rows $y] 0 2]
  foreach {kind cell} $cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${cluster}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set base [lindex [split $kind _] 0]
    if {$base in {tiehi tielo}} {
      [$inst findITerm [expr {$base eq "tiehi" ? "H" : "L"}]] connect [dict get $nets $base]
      $inst setDoNotTouch 1
      continue
    }
    if {$base eq "flop"} {
      [$inst findITerm D] connect [dict get $nets tielo]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_en
      continue
    }
    set tie [dict get $nets [expr {$base in $high_kinds ? "tiehi" : "tielo"}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    $inst setDoNotTouch 1
  }
}

# clusters at the grid points, each moved to the nearest room in four rows, or left out where none is
# within SPARE_SNAP
set height [expr {[llength $cluster_rows] * $row_height}]
set placed {}
set dropped 0
set cluster 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set gx [expr {round(($region_x0 + ($i + 0.5) * ($region_x1 - $region_x0) / $columns) * $dbu)}]
    set gy [expr {round(($region_y0 + ($j + 0.5) * ($region_y1 - $region_y0) / $grid_rows) * $dbu)}]
    set best ""
    foreach y [dict keys $rows] {
      set centre_y [expr {$y + $height / 2}]
      if {abs($centre_y - $gy) > $snap} {
        continue
      }
      set spans [free_spans $y]
      for {set level 1} {$level < [llength $cluster_rows]} {incr level} {
        set spans [intersect $spans [free_spans [expr {$y + $level * $row_height}]]]
      }
      set x [nearest_x $spans $gx $cluster_width]
      if {$x eq ""} {
        continue
      }
      set distance [expr {hypot($x + $cluster_width / 2.0 - $gx, $centre_y - $gy)}]
      if {$distance <= $snap && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $y $x]
      }
    }
    if {$best eq ""} {
      incr dropped
      continue
    }
    lassign $best distance y x
    set tiehi [odb::dbNet_create $block spare_${cluster}_high]
    set tielo [odb::dbNet_create $block spare_${cluster}_low]
    set nets [dict create tiehi $tiehi tielo $tielo]
    foreach cells $cluster_rows {
      place_row $cluster $cells $x $y $nets
      incr y $row_height
    }
    $tiehi setDoNotTouch 1
    $tielo setDoNotTouch 1
    lappend taken [list $x [lindex $best 1] [expr {$x + $cluster_width}] $y]
    lappend placed [format "%d %.3f %.3f %.3f" $cluster [expr {($x + $cluster_width / 2.0) / $dbu}] \
      [expr {([lindex $best 1] + $height / 2.0) / $dbu}] [expr {$distance / double($dbu)}]]
    incr cluster
  }
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# report
file mkdir $::env(STAGE_DIR)/reports
set out [open $::env(STAGE_DIR)/reports/4_spares.txt w]
set area 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts $out "spare clusters $cluster on a grid of $columns x $grid_rows at [format %.3f $pitch_x] x [format %.3f $pitch_y] um,\
  $dropped grid points without room"
puts $out "spare cells $count, [format %.1f $area] um2, each cluster [format %.3f [expr {$cluster_width / double($dbu)}]] x\
  [format %.3f [expr {$height / double($dbu)}]] um"
puts $out "cluster x y moved"
foreach line $placed {
  puts $out $line
}
close $out
puts "spare clusters $cluster, cells $count, [format %.1f $area] um2, $dropped grid points dropped"

save_stage 4_spares
