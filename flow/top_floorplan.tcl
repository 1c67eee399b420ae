source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_lib.tcl

# the router's own settings for the top (ROUTER_SETTINGS)
source $::env(ROUTER_SETTINGS)

set db [ord::get_db]
set lane_master [$db findMaster nlf_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set row_height 0.27

# the top's own area: cells at the size of their scan twins, a buffer for each port, and the SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nlf_lane"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set port_area [expr {[llength [$block getBTerms]] * [$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]

# outline: lanes at the corners, a spine between the east and west pairs and a plain channel between
# the north and south pairs. The spine is 40 um wide unless the top's cells and SRAMs need more at 60 %.
set channel [expr {37 * $row_height}]
set height [expr {2 * $lane_height + $channel}]
# The ring and scan pins on the north edge are reached by vias on the last M4 and M6 tracks below the
# edge, and a via's M5 enclosure reaches 27 nm above its track: at the lanes' own height the last M6
# track stood 26 nm under the edge and the enclosure ended 1 nm outside the die. The die grows north by
# the fewest nanometres that leave both tracks at least 30 nm under the edge, which the two pitches'
# common period of 192 nm always holds.
proc track_gap {height offset pitch} {
  set gap [expr {fmod($height - $offset, $pitch)}]
  expr {$gap < 0 ? $gap + $pitch : $gap}
}
set north_margin 0.0
while {[track_gap [expr {$height + $north_margin}] 0.016 0.064] < 0.030 - 1e-6 ||
       [track_gap [expr {$height + $north_margin}] 0.012 0.048] < 0.030 - 1e-6} {
  set north_margin [expr {$north_margin + 0.001}]
  if {$north_margin > 0.192} {
    error "no north margin under 192 nm leaves the last tracks 30 nm under the edge"
  }
}
set height [expr {round(($height + $north_margin) * 1000) / 1000.0}]

# The spine's width is set by its end rows: five register files at the south end, and three with the
# descriptor table at the north end. Each pin edge faces an escape channel of at least 4 um, and each
# row stands 2.5 um clear of the lanes' edges, where the lanes' reset, ring and scan pins sit.
set regfile_width 8.36
set regfile_height 33.6
set table_width 16.72
set table_height 42.0
set escape 4.0
set lane_gap 2.5
set south_row [expr {2 * $lane_gap + 5 * $regfile_width + 3 * $escape}]
set north_row [expr {2 * $lane_gap + 3 * $regfile_width + $table_width + 2 * $escape}]
# The spine is fixed at release 1.3's 64.800 um, which its cells at 60% set (the top's cells with scan
# grown by the clock tree, repair and hold buffers of top route 14, with the port buffers and SRAMs). One
# more 0.432 um step would take the die over its ceiling, which leaves 188 um2, and the spare cells
# that the flow adds after placement must fit in it.
set spine 64.800
set spine_cells [expr {($cell_area * 5332.9 / 4743.5 + $port_area + $sram_area) / $height}]
if {$spine < max($south_row, $north_row)} {
  error "a spine of $spine um is narrower than its end rows ([format %.3f [expr {max($south_row, $north_row)}]] um)"
}
puts "spine: $spine um, [format %.1f [expr {100.0 * $spine_cells / $spine}]]% of it for the synthesized cells at their expected final area"
set width [expr {2 * $lane_width + $spine}]
set spine_west $lane_width
set spine_east [expr {$lane_width + $spine}]
set centre [expr {$lane_width + $spine / 2}]
set channel_south $lane_height
set channel_north [expr {$lane_height + $channel}]
puts "top outline: [format %.3f $width] x [format %.3f $height] um, lanes [format %.3f $lane_width] x [format %.3f $lane_height] um,\
  spine [format %.3f $spine] um for [format %.1f $cell_area] um2 of cells with scan, [format %.1f $port_area] um2 of port buffers\
  and [format %.1f $sram_area] um2 of SRAMs"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# lanes, each turned so that its pin edge faces the spine and its clock pin the channel
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nlf_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
  error "expected four nlf_lane instances, found [llength $lanes]"
}
lassign $lanes north_west north_east south_west south_east
place_macro -macro_name $north_west -location [list 0 $channel_north] -orientation R0
place_macro -macro_name $north_east -location [list $spine_east $channel_north] -orientation MY
place_macro -macro_name $south_west -location [list 0 0] -orientation MX
place_macro -macro_name $south_east -location [list $spine_east 0] -orientation R180

# The register files and the descriptor table stand in rows at the spine's ends, out of the band in
# which the lanes' buses cross the spine. Files stand back to back in pairs, and each pin edge faces an
# escape channel of its own or one shared with the facing file (pins on the master's west edge, so R0
# faces west and MY east). South, from west to east: one file facing east, then two pairs. North: one
# file facing east, a pair, and the table facing west. The width left over widens the channels.
set regfiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] { get_full_name $cell }]]
if {[llength $regfiles] != 8} {
  error "expected eight fakeregfile_128x64, found [llength $regfiles]"
}
set tables [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $tables] != 1} {
  error "expected one fakeram_256x64, found [llength $tables]"
}
set table [get_full_name [lindex $tables 0]]

# Where the cells widen the spine beyond its end rows, the rows keep their own width in the middle of the
# spine and the lane gaps take the rest: escape channels wider than the rows need would hold row pieces
# that no strap reaches once the channels are cleared.
set row_width [expr {ceil(max($south_row, $north_row) / 0.432) * 0.432}]
# The centring keeps the rows on the 0.432 um step: a spine of 64.800 um put them half an M5 pitch off,
# and the router left 813 faults at the register files' M4 pins (top route 17, first floorplan).
set row_west [expr {$spine_west + floor(($spine - $row_width) / 2 / 0.432 + 1e-6) * 0.432 + $lane_gap}]
set south_escape [expr {($row_width - 2 * $lane_gap - 5 * $regfile_width) / 3}]
set north_escape [expr {($row_width - 2 * $lane_gap - 3 * $regfile_width - $table_width) / 2}]
proc on_row {y} {
  upvar #0 row_height row_height
  expr {floor($y / $row_height + 1e-6) * $row_height}
}
set south_y 0.0
set north_file_y [on_row [expr {$height - $regfile_height}]]
set north_table_y [on_row [expr {$height - $table_height}]]

set places {}
set x $row_west
foreach orientation {MY R0 MY R0 MY} {
  lappend places [list $x $south_y $orientation]
  set x [expr {$x + $regfile_width + ($orientation eq "MY" ? $south_escape : 0.0)}]
}
set x $row_west
foreach orientation {MY R0 MY} {
  lappend places [list $x $north_file_y $orientation]
  set x [expr {$x + $regfile_width + ($orientation eq "MY" ? $north_escape : 0.0)}]
}
set table_x $x
foreach ram $regfiles place $places {
  lassign $place x y orientation
  place_macro -macro_name $ram -location [list $x $y] -orientation $orientation
}
place_macro -macro_name $table -location [list $table_x $north_table_y] -orientation R0

# the band between the end rows must hold the lanes' pin spans
set band_south [expr {$regfile_height}]
set band_north [expr {min($north_file_y, $north_table_y)}]
puts "end rows: south escapes [format %.3f $south_escape] um, north escapes [format %.3f $north_escape] um,\
  crossing band [format %.3f $band_south] to [format %.3f $band_north] um"
if {$band_south > $channel_south - 71.0 || $band_north < $channel_north + 71.0} {
  error "the end rows reach into the band of the lanes' signal pins"
}

# The channel between the lanes holds only the clock tree, so its rows are cut back to the spine here
# and the clock tree step adds its own rows there for the tree's buffers.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  if {$y < $channel_south - 0.001 || $y >= $channel_north - 0.001} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($spine_west * $dbu)}] [expr {round($y * $dbu)}] \
    $orientation HORIZONTAL [expr {round($spine / $site_width)}] [$site getWidth]
}

# taps and endcaps
# The strips between the lanes and the register files are under 12 um wide, so short row pieces are kept.
# Rows end 1.5 um from every macro, so that no cell stands within 1.5 um of a memory's pin edge. With
# 1.0 um, the router left its last faults at the west column's pins (top route 9: 28 of them, cut spacing
# and line ends on M4 and M5 within 0.4 um of the pins), where the wires into the pins cross the cells'
# own pin access.
tapcell -distance 25.0 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.5 -halo_width_y 1.0 -row_min_width 4.0

source $::env(FLOW_DIR)/top_pdn.tcl

# pins last, so that they keep off the tracks that the supply stacks take
source $::env(FLOW_DIR)/top_pins.tcl

check_macros
check_supplies floorplan

save_stage 2_floorplan
