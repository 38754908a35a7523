# First global placement

source flow/stage.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
load_stage pdn

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Drop synthesis buffers, keeping the delay cells that the RTL places
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $keep_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
remove_buffers

# Find each lane's own logic: the registers and SRAM named for it, and the gates whose
# whole fan-in and fan-out end on them. Gates shared with the gain unit stay free.
set block [ord::get_db_block]
proc owner {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    return lane$lane
  }
  return shared
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}]
}

proc ends {inst direction} {
  global cone_ends
  set key "$direction [$inst getId]"
  if {[info exists cone_ends($key)]} {
    return $cone_ends($key)
  }
  set cone_ends($key) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && ![$iterm isInputSignal]) || ($direction eq "out" && ![$iterm isOutputSignal])} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found shared
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ($direction eq "in") != [$other isOutputSignal]} {
        continue
      }
      set next [$other getInst]
      if {[is_gate $next]} {
        lappend found {*}[ends $next $direction]
      } else {
        lappend found [owner $next]
      }
    }
  }
  set cone_ends($key) [lsort -unique $found]
  return $cone_ends($key)
}

set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[is_gate $inst]} {
    set owners [lsort -unique [concat [ends $inst in] [ends $inst out]]]
  } else {
    set owners [owner $inst]
  }
  if {[llength $owners] == 1 && [string match lane* $owners]} {
    dict lappend lane_cells $owners $inst
  }
}
array unset cone_ends

# Fence each lane's logic in its tile, below its strip, for this first placement only.
# Left free, a lane of the middle row was drawn across its own strip toward the gain
# unit, and its wires to the SRAM crowded the strip's channels.
set core [$block getCoreArea]
set halo [dbu $macro_halo]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_lane} {
    lappend strips [list [string range [owner $inst] 4 end] [$inst getBBox]]
  }
}
set fences {}
foreach strip $strips {
  lassign $strip lane box
  set bottom [$core yMin]
  foreach other $strips {
    set other_box [lindex $other 1]
    if {[$other_box xMin] == [$box xMin] && [$other_box yMax] < [$box yMin]} {
      set bottom [expr {max($bottom, [$other_box yMax] + $halo)}]
    }
  }
  set region [odb::dbRegion_create $block tile_$lane]
  odb::dbBox_create $region [expr {max([$core xMin], [$box xMin] - [dbu $lane_fence_west])}] $bottom \
    [expr {min([$core xMax], [$box xMax] + [dbu $lane_fence_east])}] [expr {[$box yMin] - $halo}]
  set group [odb::dbGroup_create $region tile_$lane]
  set cells [expr {[dict exists $lane_cells lane$lane] ? [dict get $lane_cells lane$lane] : {}}]
  foreach inst $cells {
    $group addInst $inst
  }
  lappend fences $group $region
  puts "Lane $lane: [llength $cells] cells fenced in its tile"
}

# Spread the cells without timing, to give the chains their order
global_placement -density $place_density
report_design_area

# Put the SRAM read registers at the SRAM outputs before the chains take their order
place_read_registers [expr {$macro_halo + $read_register_gap}]

# Lift the fences: later placement and repairs are free
foreach {group region} $fences {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

save_stage global_place
