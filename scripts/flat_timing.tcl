source [file join [file dirname [info script]] clock_figures.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CORNER NLF_MODE LIBS TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF SDC REPORTS INSERTION_LIMIT SKEW_LIMIT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
set corner $::env(CORNER)
set mode $::env(NLF_MODE)
file mkdir $::env(REPORTS)

# both levels' netlists, the lanes by their own netlist instead of their view
if {[catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design nlf_top
} message]} {
  fail "netlists: $message"
}
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nlf_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
  fail "expected four nlf_lane instances, found [llength $lanes]"
}

# parasitics of the top, and of each lane copy under its own instance
if {[catch {
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    if {$::env(LANE_SPEF) ne ""} {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  }
} message]} {
  fail "parasitics: $message"
}

# Every net with a load must be annotated, because a net without parasitics is timed as an ideal wire
# and flatters both setup and hold. Outputs that drive nothing (spare carries, unused SRAM bits) have no
# net in the parasitics and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation summary"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [lindex $line 0]
  if {$name eq "" || $name eq "Found"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
set out [open $::env(REPORTS)/annotation.txt w]
puts $out $annotation
puts $out "drivers with loads and no parasitics: [llength $missing]"
puts $out [join $missing "\n"]
close $out
if {[llength $missing] || $partial} {
  fail "[llength $missing] loaded drivers without parasitics and $partial partly without, see $::env(REPORTS)/annotation.txt"
}

# constraints of the mode, port budgets counted from the registers of both levels
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]

# The kit's clock gates pass the rising edge only by their unconditional CLK to GCLK arc, which the timer
# drops when the condition of their fall-only arc (ENA + !ENA*SE) holds. With scan_en at 1 in shift, the
# registers behind them would go unclocked, so test enables held at 1 are set don't-care: the gate passes
# both edges, as it does with SE at 1, and every other load of scan_en keeps its value. Case analysis on
# a gate's own pin is left as it stands.
set held_gates {}
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *]
if {[llength $gates]} {
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1" && [sta::pin_case_logic_value $pin] eq "X"} {
      lappend held_gates $pin
    }
  }
}
if {[llength $held_gates]} {
  set_logic_dc $held_gates
}

# slack
set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS)/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS)/hold.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/electrical.txt

set lines [list [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
  $setup $setup_total $hold $hold_total]]
set failed {}
if {$setup < 0} {
  lappend failed [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failed [format "hold %.1f ps" $hold]
}

# register and SRAM clock pins without a rising clock edge
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
set out [open $::env(REPORTS)/unclocked.txt w]
foreach name $unclocked {
  puts $out $name
}
close $out
lappend lines "clock pins: [llength $clock_pins] of registers, clock gates and SRAMs,\
  [llength $unclocked] without a clock, [llength $held_gates] gate test enables set don't-care"
if {[llength $unclocked]} {
  lappend failed "[llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0],\
    see $::env(REPORTS)/unclocked.txt"
}

# insertion and skew over both levels, in the functional mode
if {$mode eq "func"} {
  foreach clock {clk ring_clk} {
    lassign [clock_figure_lines [clock_figures $clock] $::env(INSERTION_LIMIT) $::env(SKEW_LIMIT)] clock_lines clock_failed
    lappend lines {*}$clock_lines
    if {$clock eq "clk"} {
      lappend failed {*}$clock_failed
    }
  }
}

set out [open $::env(REPORTS)/summary.txt w]
puts $out [join $lines "\n"]
foreach line $failed {
  puts $out "FAIL $line"
}
close $out
puts [join $lines "\n"]
if {[llength $failed]} {
  fail [join $failed ", "]
}
