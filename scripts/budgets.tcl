proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LEVEL REPORT SDC_FILES OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
file mkdir $::env(OUT)

proc csv {handle fields} {
  puts $handle [join [lmap field $fields {
    expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,]
}

# The constraints are read in plain Tcl, each command below taking down what it sets. A command that
# is not listed here stops the run, so that no budget is left out unseen.
proc option {words name} {
  set at [lsearch -exact $words $name]
  expr {$at < 0 ? "" : [lindex $words $at+1]}
}

proc get_ports {patterns} {
  list ports [join $patterns]
}
proc get_clocks {names} {
  list clocks [join $names]
}
proc all_clocks {} {
  list clocks *
}
proc all_inputs {} {
  list ports inputs
}
proc all_outputs {} {
  list ports outputs
}
proc get_lib_cells {patterns} {
  list lib_cells [join $patterns]
}

proc create_clock {args} {
  dict set ::periods [option $args -name] [option $args -period]
}

proc set_case_analysis {value objects} {
  lappend ::rows [list [lindex $objects 1] in "held at $value" "" "" "" ""]
}

proc set_clock_uncertainty {args} {}
proc set_load {args} {}
proc set_driving_cell {args} {}
proc set_timing_derate {args} {}
proc set_false_path {args} {}

# external delays, merged into one row per port group, direction and clock
proc port_delay {direction words} {
  set clock ""
  set sides {min max}
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock { set clock [lindex $words [incr i]] }
      -reference_pin { incr i }
      -max { set sides max }
      -min { set sides min }
      default { lappend values $word }
    }
  }
  lassign $values delay objects
  if {[lindex $objects 0] ne "ports" || ![string is double -strict $delay]} {
    error "set_${direction}put_delay on something other than ports: $words"
  }
  set key [list [lindex $objects 1] $direction $clock]
  foreach side $sides {
    dict set ::delays $key $side $delay
  }
}
proc set_input_delay {args} {
  port_delay in $args
}
proc set_output_delay {args} {
  port_delay out $args
}

proc set_max_delay {args} {
  set from [option $args -from]
  if {[lindex $from 0] eq "ports"} {
    lappend ::rows [list [lindex $from 1] in "max delay from the pin" "" "" "" [lindex $args end]]
  }
}

# The sign-off's at_mean_arrival, which sets each budget against a register at the mean clock arrival,
# needs a timer. Here the budgets are taken down as numbers counted from that mean, which the stage
# report gives, so its file is not read.
rename source tcl_source
proc source {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    fail "the constraints source $file, which this script does not read"
  }
}
proc at_mean_arrival {clock} {
  list -clock $clock
}

# a bus index such as scan_in[5] reaches Tcl as a command named by the index
proc unknown {args} {
  set name [lindex $args 0]
  if {[llength $args] == 1 && [string is integer -strict $name]} {
    return "\[$name\]"
  }
  error "the constraints use $name, which this script does not read"
}

# port budgets, one constraint file a mode
set ports [open $::env(OUT)/$level.ports.csv w]
csv $ports {mode ports direction constraint clock {clock period (ps)} {min (ps)} {max (ps)}}
foreach file $::env(SDC_FILES) {
  if {![regexp {^(.+)\.([a-z]+)\.sdc$} [file tail $file] -> name mode] || $name ne $level} {
    fail "$file is not named $level.MODE.sdc"
  }
  set periods {}
  set delays {}
  set rows {}
  if {[catch {tcl_source $file} message]} {
    fail "$file: $message"
  }
  if {![dict size $delays]} {
    fail "$file sets no port delay"
  }
  dict for {key sides} $delays {
    lassign $key patterns direction clock
    if {![dict exists $periods $clock]} {
      fail "$file: $patterns are timed against $clock, which it does not create"
    }
    foreach side {min max} {
      if {![dict exists $sides $side]} {
        fail "$file: $patterns have no $side delay"
      }
    }
    set constraint [expr {$direction eq "in" ? "input delay" : "output delay"}]
    csv $ports [list $mode $patterns $direction $constraint $clock [dict get $periods $clock] \
      [dict get $sides min] [dict get $sides max]]
  }
  foreach row $rows {
    csv $ports [linsert $row 0 $mode]
  }
}
close $ports

# The reference: the mean clock arrival at the level's registers in its final layout, at SS and FF.
set handle [open $::env(REPORT)]
set report [read $handle]
close $handle
set clocks [open $::env(OUT)/$level.clocks.csv w]
csv $clocks {clock corner {mean arrival (ps)} {earliest (ps)} {latest (ps)} registers}
foreach clock [lsort [dict keys $periods]] {
  foreach corner {ss ff} {
    set pattern "(?n)^$clock at $corner: mean (\\S+), spread (\\S+) to (\\S+) ps over (\\d+) registers$"
    if {![regexp $pattern $report -> mean earliest latest count]} {
      fail "$::env(REPORT) gives no mean arrival of $clock at $corner"
    }
    csv $clocks [list $clock [string toupper $corner] $mean $earliest $latest $count]
  }
}
close $clocks

# lane taps of the top's H-tree, in the lanes' name order
if {[regexp {(?n)^lane taps at } $report]} {
  set taps [open $::env(OUT)/$level.taps.csv w]
  csv $taps {corner {u_lane0/clk (ps)} {u_lane1/clk (ps)} {u_lane2/clk (ps)} {u_lane3/clk (ps)} {spread (ps)}}
  foreach corner {ss ff} {
    if {![regexp "(?n)^lane taps at $corner: (.+) ps, within (\\S+) ps$" $report -> arrivals spread]} {
      fail "$::env(REPORT) gives no lane taps at $corner"
    }
    set arrivals [split [string map {" " ""} $arrivals] ,]
    if {[llength $arrivals] != 4} {
      fail "$::env(REPORT) gives [llength $arrivals] lane taps at $corner"
    }
    csv $taps [list [string toupper $corner] {*}$arrivals $spread]
  }
  close $taps
}

puts "budgets of $level in $::env(OUT)"
