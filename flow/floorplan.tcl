# Floorplan

source flow/stage.tcl
source flow/settings/floorplan.tcl

# Read the netlist
read_libraries
read_verilog $build/synth.v
link_design $design
read_sdc $sdc
source $rc_file
set block [ord::get_db_block]

# Count cells and area
set counts [dict create all 0 macros 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    sg13g2_buf_* {dict incr counts buffers}
    sg13g2_inv_* {dict incr counts inverters}
    sg13g2_tie* {dict incr counts ties}
    sg13g2_*df* {dict incr counts flops}
    sg13g2_*gcp_* {dict incr counts clock_gates}
  }
}
set logic_cells [expr {[dict get $counts all] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $build/cell_counts.txt w]
puts $report "cells [dict get $counts all]"
puts $report "logic_cells $logic_cells"
dict for {kind count} $counts {
  if {$kind ne "all"} {
    puts $report "$kind $count"
  }
}
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
close $report
puts "Cells: [dict get $counts all] in all, $logic_cells logic without buffers and ties, [dict get $counts flops] flops"
puts [format "Area: %.3f mm2 of cells, %.3f mm2 of macros" [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]

# Find macros by master, ordered by the index in their path
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc lane_index {inst} {
  if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "lane macro [$inst getName] has no gen_lane index"
  }
  return $index
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set capture_macros [macros_of $macro_capture]
set lane_macros [macros_of $macro_lane]
set store_macros [macros_of $macro_store]
set lane_count [llength $lane_macros]
lassign [master_size $macro_capture] capture_width capture_height
lassign [master_size $macro_lane] lane_width lane_height
lassign [master_size $macro_store] store_width store_height

# Bounds of the core by the cell area and by the macro plan
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set lane_rows [expr {($lane_count + $lane_columns - 1) / $lane_columns}]
set pair_count [expr {([llength $store_macros] + 1) / 2}]
set west_least [expr {$capture_width + $macro_halo}]
set east_least [expr {$store_width + $macro_halo + $store_edge_channel}]
set array_least [expr {$lane_columns * $lane_width + ($lane_columns - 1) * $lane_channel + $array_gap_west + $array_gap_east}]
set width_least [expr {$west_least + $array_least + $east_least}]
set height_least [expr {$pair_count * (2 * $store_height + $store_channel + $store_gap_least)}]

# Take the outline fixed at freeze, and what the cell area alone would give beside it
set m $core_margin
set a $die_aspect
set b [expr {-2.0 * $m * ($a + 1)}]
set c [expr {4.0 * $m * $m - $core_area}]
set area_width [expr {$a * (-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) - 2 * $m}]
lassign $die_size die_width die_height
lassign $core_origin core_x core_y
lassign $core_size core_width core_height
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
  error "the fixed core $core_width x $core_height um is not whole sites and rows"
}
if {$core_width < $width_least || $core_height < $height_least} {
  error "the fixed core $core_width x $core_height um is smaller than the macro plan ($width_least x $height_least um)"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows $utilization]
puts [format "Core width %.2f um by the cell area at %.0f%%, %.2f um by the macro plan" \
  $area_width [expr {100 * $core_utilization}] $width_least]
set report [open $build/floorplan_size.txt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_x $core_y $core_width $core_height]
puts $report [format "utilization_pct %.1f" $utilization]
puts $report [format "core_width_by_area_um %.2f" $area_width]
puts $report [format "core_width_by_macros_um %.2f" $width_least]
close $report

# Make tracks on the cells' grid, and none on TopMetal2, which the chip owns
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $site_width -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# Place macros on the site and row grid
proc place_on_grid {inst orientation x y} {
  global core_x core_y site_width row_height
  set x [expr {$core_x + floor(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y] -exact
}

# Place the capture buffers in the west column, facing the dm pins
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set middle_y [expr {$core_y + $core_height / 2}]
set west_width $west_least
set east_width $east_least
lassign $capture_macros capture_upper capture_lower
place_on_grid $capture_upper R0 $core_x [expr {$middle_y + $capture_channel / 2}]
place_on_grid $capture_lower MX $core_x [expr {$middle_y - $capture_channel / 2 - $capture_height}]

# Place the lane strips along the north edge of each tile
set array_left [expr {$core_x + $west_width}]
set array_width [expr {$core_width - $west_width - $east_width}]
set spare [expr {$array_width - $lane_columns * $lane_width - ($lane_columns - 1) * $lane_channel - $array_gap_west - $array_gap_east}]
set array_edge [expr {$array_gap_west + $spare / 2}]
set tile_height [expr {$core_height / $lane_rows}]
foreach inst $lane_macros {
  set lane [lane_index $inst]
  set column [expr {$lane % $lane_columns}]
  set row [expr {$lane / $lane_columns}]
  set x [expr {$array_left + $array_edge + $column * ($lane_width + $lane_channel)}]
  set y [expr {$core_top - $row * $tile_height - $lane_height}]
  place_on_grid $inst R0 $x $y
}
puts [format "Lane array: %d columns by %d rows, channels of %.1f um, %.1f um from the west column, tiles %.1f um high" \
  $lane_columns $lane_rows $lane_channel $array_edge $tile_height]

# Place the coefficient banks in facing pairs at the east edge, a wiring channel from it
set pair_height [expr {2 * $store_height + $store_channel}]
set store_gap [expr {($core_height - $pair_count * $pair_height) / $pair_count}]
set store_x [expr {$core_right - $store_width - $store_edge_channel}]
set pair 0
foreach {upper lower} $store_macros {
  set pair_top [expr {$core_top - $store_gap / 2 - $pair * ($pair_height + $store_gap)}]
  place_on_grid $upper R0 $store_x [expr {$pair_top - $store_height}]
  if {$lower ne ""} {
    place_on_grid $lower MX $store_x [expr {$pair_top - $pair_height}]
  }
  incr pair
}
foreach inst [concat $capture_macros $lane_macros $store_macros] {
  $inst setPlacementStatus FIRM
}

# Place the core clock roots side by side at the middle of the core, one halo above
# its mid-height, so that every group's tree starts equally far from its farthest
# register. Left to the placer, they went to a corner of the east column,
# and the west group's tree took 4.2 ns.
set root_x [expr {$core_x + round($core_width / 2 / $site_width) * $site_width}]
set root_y [expr {$core_y + ceil(($middle_y + $macro_halo - $core_y) / $row_height) * $row_height}]
set root_orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [dbu $root_y]} {
    set root_orient [$row getOrient]
  }
}
foreach inst [$block getInsts] {
  if {[regexp $core_root_pattern [$inst getName]]} {
    $inst setOrient $root_orient
    $inst setLocation [dbu $root_x] [dbu $root_y]
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at (%.2f, %.2f)" [$inst getName] $root_x $root_y]
    set root_x [expr {$root_x + [microns [[$inst getMaster] getWidth]]}]
  }
}

# Keep cells off the halos and out of the strip channels
proc add_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

set core_box [list $core_x $core_y $core_right $core_top]
proc clip_to_core {box} {
  global core_box
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  return [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
}

foreach inst [concat $capture_macros $lane_macros $store_macros] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  add_blockage {*}[clip_to_core [list \
    [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]]
}

set strips [dict create]
foreach inst $lane_macros {
  dict lappend strips [expr {[lane_index $inst] / $lane_columns}] [$inst getBBox]
}
dict for {row boxes} $strips {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set y0 [microns [[lindex $boxes 0] yMin]]
  set y1 [microns [[lindex $boxes 0] yMax]]
  if {$strip_band_keepout > 0} {
    # Keep only channels of this width beside each strip: the rest of its band holds logic
    foreach box $boxes {
      add_blockage [expr {[microns [$box xMin]] - $strip_band_keepout}] $y0 [microns [$box xMin]] $y1
      add_blockage [microns [$box xMax]] $y0 [expr {[microns [$box xMax]] + $strip_band_keepout}] $y1
    }
    continue
  }
  set x0 $array_left
  foreach box $boxes {
    add_blockage $x0 $y0 [microns [$box xMin]] $y1
    set x0 [microns [$box xMax]]
  }
  add_blockage $x0 $y0 [expr {$array_left + $array_width}] $y1
}

# Keep the channel along the east edge for wiring: the banks' read data meet there
# bit by bit, from one pair to the next. Where the east pins stand beside the banks,
# a strip at the core edge stays open for their buffers.
set east_channel_end [expr {$east_pins_beside_banks ? $core_right - $port_buffer_strip : $core_right}]
foreach inst $store_macros {
  set box [$inst getBBox]
  add_blockage [microns [$box xMax]] [expr {[microns [$box yMin]] - $macro_halo}] \
    $east_channel_end [expr {[microns [$box yMax]] + $macro_halo}]
}

# Keep the middle of each pair's pin channel for the pins' wiring, and bands beside
# the pins for the banks' read registers. Other logic packed into the channels left
# their wiring no room.
foreach {upper lower} $store_macros {
  if {$lower ne ""} {
    set y0 [expr {[microns [[$lower getBBox] yMax]] + $macro_halo + $store_register_band}]
    set y1 [expr {[microns [[$upper getBBox] yMin]] - $macro_halo - $store_register_band}]
    if {$y1 > $y0} {
      add_blockage [expr {$store_x - $macro_halo}] $y0 $core_right $y1
    }
  }
}

# Keep a strip along the west face of the bank column free of cells. The wires that
# pass from one pair's channel to the next run there, and the registers packed
# against the face left them too few tracks on Metal1 and Metal2.
set face_x [expr {$store_x - $macro_halo}]
add_blockage [expr {$face_x - $store_face_strip}] $core_y $face_x $core_top

# Keep the gaps between bank pairs for wiring: the east pins stand in them, and the
# wires between the sequencer and the pairs cross them. Logic packed into them left
# no room for either. A strip at the core's edge takes the port buffers.
for {set pair 0} {$pair < $pair_count - 1} {incr pair} {
  set above [lindex $store_macros [expr {2 * $pair + 1}]]
  set below [lindex $store_macros [expr {2 * $pair + 2}]]
  if {$above ne "" && $below ne ""} {
    add_blockage [expr {$store_x - $macro_halo}] [microns [[$below getBBox] yMax]] \
      [expr {$core_right - $port_buffer_strip}] [microns [[$above getBBox] yMin]]
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by interface
set dm_pins {}
set result_pins {}
set bus_pins {}
set south_pins {}
set clock_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    dm_* {lappend dm_pins $name}
    rs_* {lappend result_pins $name}
    ahb_* - hclk - hresetn {lappend bus_pins $name}
    clk - scan_clk {lappend clock_pins $name}
    default {lappend south_pins $name}
  }
}

set dm_span [expr {$capture_channel - 2 * $macro_halo}]
set_io_pin_constraint -pin_names $dm_pins \
  -region [format "left:%.2f-%.2f" [expr {$middle_y - $dm_span / 2}] [expr {$middle_y + $dm_span / 2}]]
# Give the result stream the north half of the east edge and the AHB port the south
# half. Left free, both crowded the two middle gaps between bank pairs, and their
# wires ran along the edge over the banks.
set_io_pin_constraint -pin_names $result_pins -region [format "right:%.2f-%.2f" $middle_y $die_height]
set_io_pin_constraint -pin_names $bus_pins -region [format "right:0.00-%.2f" $middle_y]
set middle_x [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $clock_pins \
  -region [format "bottom:%.2f-%.2f" [expr {$middle_x - $clock_pin_span / 2}] [expr {$middle_x + $clock_pin_span / 2}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Close the edge stretches that macros block, and the bank pairs' pin channels,
# which their own wiring fills, unless the east pins stand beside the banks across
# the east channel
set excludes {}
foreach inst $capture_macros {
  set box [$inst getBBox]
  lappend excludes -exclude [format "left:%.2f-%.2f" \
    [expr {[microns [$box yMin]] - $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
foreach {upper lower} [expr {$east_pins_beside_banks ? {} : $store_macros}] {
  if {$lower eq ""} {
    set lower $upper
  }
  lappend excludes -exclude [format "right:%.2f-%.2f" \
    [expr {[microns [[$lower getBBox] yMin]] - $macro_halo}] [expr {[microns [[$upper getBBox] yMax]] + $macro_halo}]]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_distance -min_distance_in_tracks -corner_avoidance $pin_corner_avoidance {*}$excludes

save_stage floorplan
