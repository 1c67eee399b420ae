source $::env(FLOW_DIR)/lane_load.tcl
read_spef $::env(SPEF_IN)

# worst paths through each spare gate that drives a net of the change, setup at SS and hold at FF
set out [open $::env(STAGE_DIR)/reports/eco_paths.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  if {$output eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $output]
  if {$net in {"" NULL} || ![string match eco2_* [get_full_name $net]]} {
    continue
  }
  # a path from the ring clock alone has no hold check, since the crossing's hold is false
  set figures {}
  foreach {delay scene} {max ss min ff} {
    set paths [find_timing_paths -through $output -path_delay $delay -scene $scene]
    if {[llength $paths]} {
      lappend figures [format "%7.1f ps" [get_property [lindex $paths 0] slack]]
    } else {
      lappend figures "   none"
    }
  }
  puts $out [format "%-20s %-22s setup at ss %s, hold at ff %s" $name [[$inst getMaster] getName] {*}$figures]
}
close $out
report_checks -through [get_pins spare_13_nor2_1/Y] -path_delay max -scene ss -format full_clock_expanded \
  > $::env(STAGE_DIR)/reports/eco_paths_keep.txt
