# Decaps go where the current is drawn, and only into row space that fill would take: the gaps in the
# row of each clock buffer, clock gate and H-tree tap and in the rows above and below it, within
# DECAP_CLOCK_REACH of the cell, and the gaps within DECAP_MACRO_REACH of each SRAM and register file,
# whose supply pins run over their whole outline (the lanes, blocks of the top, have their own). No cell moves for them, so placement density and the
# global routes stay as they are.
proc place_decaps {} {
  global block dbu
  set db [ord::get_db]
  set clock_reach [expr {round($::env(DECAP_CLOCK_REACH) * $dbu)}]
  set macro_reach [expr {round($::env(DECAP_MACRO_REACH) * $dbu)}]
  set sizes {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}

  # rows by their lower edge
  set row_height 0
  set site_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
  }
  set origin [[$block getCoreArea] xMin]

  # cells in each row, and windows around the current's sources
  set occupied [dict create]
  set windows [dict create]
  set sources [dict create clock 0 macro 0]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set is_block [expr {[$master isBlock] && [string match fake* [$master getName]]}]
    for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax] [$master getName]]
    }
    if {[$master isBlock] && !$is_block} {
      continue
    }
    if {$is_block} {
      dict incr sources macro
      set y0 [expr {[$box yMin] - $macro_reach}]
      set y1 [expr {[$box yMax] + $macro_reach}]
      for {set y [expr {$y0 - ($y0 % $row_height)}]} {$y < $y1} {incr y $row_height} {
        dict lappend windows $y [list [expr {[$box xMin] - $macro_reach}] [expr {[$box xMax] + $macro_reach}]]
      }
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    dict incr sources clock
    set y [$box yMin]
    foreach row_y [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
      dict lappend windows $row_y [list [expr {[$box xMin] - $clock_reach}] [expr {[$box xMax] + $clock_reach}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax] {}]
    }
  }

  # fill each window's part of each gap from the largest decap down, in the threshold of the cell on
  # the left
  set placed 0
  set counts [dict create]
  dict for {y spans} $row_spans {
    if {![dict exists $windows $y]} {
      continue
    }
    set cells [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    set wanted [lsort -integer -index 0 [dict get $windows $y]]
    foreach span $spans {
      lassign $span row_x0 row_x1 orient
      set at $row_x0
      set flavor R
      foreach cell [concat $cells [list [list $row_x1 $row_x1 {}]]] {
        lassign $cell cell_x0 cell_x1 cell_master
        set cursor $at
        set gap_end [expr {min($cell_x0, $row_x1)}]
        foreach window $wanted {
          set lo [expr {max($cursor, [lindex $window 0])}]
          set hi [expr {min($gap_end, [lindex $window 1])}]
          set lo [expr {$origin + int(ceil(($lo - $origin) / double($site_width))) * $site_width}]
          set hi [expr {$origin + int(floor(($hi - $origin) / double($site_width))) * $site_width}]
          set start $lo
          foreach size $sizes {
            set master [$db findMaster ${size}_ASAP7_75t_$flavor]
            set width [$master getWidth]
            while {$hi - $lo >= $width} {
              set inst [odb::dbInst_create $block $master decap_$placed]
              $inst setOrient $orient
              $inst setLocation $lo $y
              $inst setPlacementStatus PLACED
              dict incr counts [$master getName]
              incr placed
              set lo [expr {$lo + $width}]
            }
          }
          if {$lo > $start} {
            set cursor $lo
          }
        }
        set at [expr {max($at, $cell_x1)}]
        if {[regexp {_ASAP7_75t_([RL])$} $cell_master -> found]} {
          set flavor $found
        }
      }
    }
  }
  global_connect
  puts "decaps: $placed cells near [dict get $sources clock] clock cells and [dict get $sources macro] macros"
  dict for {name count} $counts {
    puts "decaps: $name $count"
  }
  return $placed
}
