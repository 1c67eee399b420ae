# Drivers within 5% of their slew limit at SS on the routed wires take the LVT cell of the same
# footprint, which needs no new wiring. The margin covers the difference between this extraction and
# sign-off's: route 11's worst output buffer, 138 um from its east-edge pin, read 319.4 ps here and
# 321.4 ps at sign-off, against the limit of 320 ps.
proc swap_slow_drivers {} {
  global block
  with_output_to_variable text { report_check_types -max_slew -scenes ss -max_count 500 }
  set swapped 0
  foreach {line name pin limit slack} [regexp -all -inline -line {^(\S+)/(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \(} $text] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $slack >= 0.05 * $limit || ![[$inst findITerm $pin] isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {_R$} $master _L]]
    if {[string match *_R $master] && $twin ne "NULL"} {
      $inst swapMaster $twin
      puts [format "slew: %s from %s to %s, %.1f ps under the limit" [$inst getName] $master [$twin getName] $slack]
      incr swapped
    }
  }
  return $swapped
}
