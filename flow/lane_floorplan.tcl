source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_lib.tcl

set db [ord::get_db]
foreach lib [$db getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# areas from the netlist, flops at the size of their scan twins
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# The core holds the final layout's cells, taps and SRAMs at 52%. The final cell area is the synthesized
# area with scan grown by what the clock tree, repair and hold buffers added in the last lane run
# (lane run 5: 3,339.0 um2 final from 2,991.4 um2 synthesized, so 1.116 times). The lane is about 1.11
# times as wide as it is tall, which keeps the die near 1.3:1 with the spine and the channel; its height
# is a whole number of rows and leaves 12 um of pin escape above and below the 84 um SRAM columns.
set growth [expr {3339.0 / 2991.4}]
set utilization 0.52
set aspect 1.11
set tap_distance 25.0
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set final_area [expr {$cell_area * $growth + $sram_area}]

# Rows come in multiples of eight, so that the height is also a multiple of the M4 pitch and a mirrored
# lane's pins stay on the top's tracks: at 425 rows the top's macro placement moved the lanes by up to
# 42 nm to reach its tracks, and the north lanes out of the core.
set rows [expr {8 * round(sqrt($final_area / $utilization / $aspect) / $row_height / 8)}]
set height [expr {$rows * $row_height}]
if {$height < 84.0 + 2 * 12.0} {
  error "a lane height of $height um leaves no pin escape around the SRAM columns"
}
set width [expr {$final_area / $utilization / $height}]
# taps are counted as an endcap pair a row and one tap every two tap distances in alternate rows
set taps [expr {$rows * (2 + $width / (4 * $tap_distance))}]
set width [expr {($final_area + $taps * $tap_area) / $utilization / $height}]

# width on a common multiple of the site and the M5 pitch
set step 0.432
set width [expr {ceil($width / $step) * $step}]
puts "lane outline: [format %.3f $width] x [format %.3f $height] um ([format %.1f [expr {$width * $height}]] um2),\
  cells [format %.1f $cell_area] um2 with scan, expected final [format %.1f [expr {$cell_area * $growth}]] um2,\
  SRAMs [format %.1f $sram_area] um2, estimated taps [format %.1f [expr {$taps * $tap_area}]] um2"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# SRAM columns at the west edge, pins turned east to face the logic
set column_gap 8.0
set escape [expr {($height - 84.0) / 2}]
set window_rams [lsort [get_cells -filter "ref_name == fakeram_256x128" *]]
set tile_rams [lsort [get_cells -filter "ref_name == fakeram_256x64" *]]
if {[llength $window_rams] != 2 || [llength $tile_rams] != 2} {
  error "expected two fakeram_256x128 and two fakeram_256x64, found [llength $window_rams] and [llength $tile_rams]"
}
set x 0.0
foreach ram $window_rams {
  place_macro -macro_name [get_full_name $ram] -location [list $x $escape] -orientation MY
  set x [expr {$x + 16.72 + $column_gap}]
}
# The stacked tiles stand two rows apart: flush, the upper tile's lowest M4 pin sits 48 nm from the
# lower tile's obstruction, which breaks M4 spacing.
set stack_gap [expr {2 * $row_height}]
set y $escape
foreach ram $tile_rams {
  place_macro -macro_name [get_full_name $ram] -location [list $x $y] -orientation MY
  set y [expr {$y + 42.0 + $stack_gap}]
}

source $::env(FLOW_DIR)/lane_pins.tcl

# taps and endcaps
# Row pieces under 10 um are dropped, which keeps the channels between the SRAM columns free of cells
# so that the pins there can escape on M5.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 10.0

source $::env(FLOW_DIR)/lane_pdn.tcl

check_macros
check_supplies floorplan

save_stage 2_floorplan
