source $::env(FLOW_DIR)/lane_load.tcl
source $::env(FLOW_DIR)/lane_report.tcl

# the router's own settings for the top (ROUTER_SETTINGS)
source $::env(ROUTER_SETTINGS)

# wire length by layer of some nets, from the routed DEF
proc wire_by_layer {def names} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  set lengths {}
  foreach name $names {
    set start [string first "\n    - $name " $text]
    if {$start < 0} {
      error "no net $name in $def"
    }
    set words [string map {( " ( " ) " ) "} [string range $text $start [string first ";" $text $start]]]
    set length [dict create]
    set layer ""
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word in {ROUTED NEW FIXED COVER}} {
        incr i
        set layer [lindex $words $i]
        set x ""
      } elseif {$word eq "RECT"} {
        set i [lsearch -start $i $words )]
      } elseif {$word eq "(" && $layer ne ""} {
        lassign [lrange $words [expr {$i + 1}] [expr {$i + 2}]] next_x next_y
        if {$x ne ""} {
          set next_x [expr {$next_x eq "*" ? $x : $next_x}]
          set next_y [expr {$next_y eq "*" ? $y : $next_y}]
          dict incr length $layer [expr {abs($next_x - $x) + abs($next_y - $y)}]
        }
        set x $next_x
        set y $next_y
        set i [lsearch -start $i $words )]
      }
    }
    dict set lengths $name $length
  }
  return $lengths
}

read_spef $::env(SPEF_IN)
set stage final
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
set report [write_stage_report $stage]

# router violations, wire by layer of the H-tree, and the lane taps
set out [open $report a]
set handle [open $::env(STAGE_DIR)/reports/11_eco_drc.rpt]
puts $out "detailed route after the repair round: [regexp -all -line {^violation type:} [read $handle]] violations"
close $handle
foreach {name length} [wire_by_layer $::env(STAGE_DIR)/final.def {clk clk_trunk clk_bar_west clk_bar_east}] {
  puts $out "$name wire: [join [lmap {layer dbu_length} $length { format "%s %.1f um" $layer [expr {$dbu_length / double($dbu)}] }] ", "]"
}

# lane taps at both corners
set failed {}
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nlf_lane" *] { get_full_name $cell }]]
foreach corner {ss ff} {
  set taps {}
  foreach name $lanes {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $name/clk }
    if {![regexp {\(clk \^\)\s+r\s+([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "no rising arrival of clk at $name/clk"
    }
    lappend taps $late
  }
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  puts $out [format "lane taps at %s: %s ps, within %.1f ps" $corner [join [lmap tap $taps { format %.1f $tap }] ", "] $spread]
  if {$spread > $::env(TAP_SPREAD_LIMIT)} {
    lappend failed [format "FAIL lane taps at %s spread over %.1f ps, limit %.1f ps" $corner $spread $::env(TAP_SPREAD_LIMIT)]
    puts $out [lindex $failed end]
  }
}
close $out
file delete [file rootname $report]_failed.txt

# The report of a broken limit is moved aside, so that make does not take the step as done next time.
if {[llength $failed]} {
  file rename -force $report [file rootname $report]_failed.txt
  puts [join $failed "\n"]
  puts "report: [file rootname $report]_failed.txt"
  exit 1
}
