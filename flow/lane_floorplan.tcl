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
# The outline is fixed at release 1.3's, which lane run 5's final cell area set at 52% utilization. Derived
# from the netlist, the merged register change would add one 0.432 um step to each lane's width and take
# the die 206 um2 over its ceiling, which leaves 188 um2. Spare cells count as cells in the final
# utilization and raise it by their share, while decaps and fill do not.
set width 128.304
set height 114.480
set rows [expr {round($height / $row_height)}]
if {$height < 84.0 + 2 * 12.0} {
  error "a lane height of $height um leaves no pin escape around the SRAM columns"
}

# expected final utilization, from the synthesized area grown by what lane run 5's tree and repair added
set growth [expr {3339.0 / 2991.4}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set taps [expr {$rows * (2 + $width / (4 * 25.0))}]
set final_area [expr {$cell_area * $growth + $sram_area + $taps * $tap_area}]
puts "lane outline: [format %.3f $width] x [format %.3f $height] um ([format %.1f [expr {$width * $height}]] um2),\
  cells [format %.1f $cell_area] um2 with scan, expected final [format %.1f [expr {$cell_area * $growth}]] um2\
  ([format %.1f [expr {100.0 * $final_area / ($width * $height)}]]% with SRAMs and taps, before spares)"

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
tapcell -distance 25.0 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 10.0

source $::env(FLOW_DIR)/lane_pdn.tcl

check_macros
check_supplies floorplan

save_stage 2_floorplan
