# Hold repair at the top. Most of the top's hold padding lies on scan paths (a register's output to the
# next one's scan input), which the flow's constraints time with scan_en free so that shift gets its
# hold repair: at global route (top route 7) 4,000 of 7,471 hold buffers drove scan inputs. The kit's
# hold cells (HB1xp67 to HB4xp67), which the platform's *xp* pattern keeps from every step, are freed
# for this repair alone, since each gives several buffers' delay in the area of one.
proc hold_repair {margin} {
  set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  if {![llength $hold_cells]} {
    error "no hold cells HB*xp67 among the libraries"
  }
  unset_dont_use $hold_cells
  set failed [catch {repair_timing -hold -hold_margin $margin} message]
  set_dont_use $hold_cells
  if {$failed} {
    error $message
  }
}
