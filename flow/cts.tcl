# Clock tree

source flow/stage.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
read_corner_libraries
read_db $build/place.odb
read_sdc $sdc
source $rc_file
set block [ord::get_db_block]

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the stagger chain as drawn, its cells and the nets they drive. The tree must
# neither buffer it nor balance the roots against its 28 ns.
set kept 0
foreach inst [$block getInsts] {
  if {[regexp $stagger_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr kept
  }
}
puts "Stagger chain: $kept cells kept as drawn"

# Find the root nets, one for each shift group and one for the fabric
set root_nets {}
foreach inst [$block getInsts] {
  if {[regexp $clock_root_pattern [$inst getName]]} {
    lappend root_nets [[[$inst findITerm $clock_root_pin] getNet] getName]
  }
}
if {[llength $root_nets] == 0} {
  error "no clock root matches $clock_root_pattern"
}
puts "Clock roots: [join $root_nets {, }]"

# Build the trunk from the clk pin to the core roots: the pin's buffer at full
# drive, and repeaters where a stretch would pass the spacing
set port_net [[$block findBTerm $clock_port] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "$clock_port drives [llength $port_loads] pins, not one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
$port_buffer setDoNotTouch 0
replace_cell [$port_buffer getName] $clock_trunk_cell
set trunk_net ""
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_net [$iterm getNet]
  }
}
set roots_x 0
set roots_y 0
set roots 0
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set origin [[$iterm getInst] getOrigin]
    set roots_x [expr {$roots_x + [lindex $origin 0]}]
    set roots_y [expr {$roots_y + [lindex $origin 1]}]
    incr roots
  }
}
set roots_x [microns [expr {$roots_x / $roots}]]
set roots_y [expr {[microns [expr {$roots_y / $roots}]] + $clock_trunk_offset}]
set origin [$port_buffer getOrigin]
set start_x [microns [lindex $origin 0]]
set start_y [microns [lindex $origin 1]]
set length [expr {abs($roots_x - $start_x) + abs($roots_y - $start_y)}]
set repeaters [expr {int(ceil($length / $clock_trunk_spacing)) - 1}]

# Insert the repeaters from the pin to the roots, each new one behind the last
set trunk_cells [list [$port_buffer getName]]
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {double($index) / ($repeaters + 1)}]
  set location [list [expr {$start_x + $share * ($roots_x - $start_x)}] [expr {$start_y + $share * ($roots_y - $start_y)}]]
  set repeater [insert_buffer -net [$trunk_net getName] -buffer_cell $clock_trunk_cell \
    -location $location -buffer_name clock_trunk_ -net_name clock_trunk_]
  lappend trunk_cells [get_full_name $repeater]
}
set_dont_touch $trunk_cells
puts "Clock trunk: [format %.0f $length] um from [$port_buffer getName] to $roots roots, $repeaters repeaters"

# Take the SRAM clock pins off the tree
set macro_ports {}
foreach inst [$block getInsts] {
  if {![regexp $macro_master_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend macro_ports [list $inst [string index $name 0]] $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength [concat {*}[dict values $macro_ports]]] on [dict size $macro_ports] ports"

# Build a tree on each root. IHP's fanout limit of 8 holds in the tree too. The tree
# builder spaces its own buffers: held to 160 um apart, the trees took 1 to 2 ns more.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $root_nets \
  -root_buf $cts_root_buffer \
  -buf_list $cts_tree_cells \
  -sink_clustering_buffer $cts_leaf_cell \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew \
  -useful_skew $cts_useful_skew
report_cts

# Take the port budgets from the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]

# Hang each SRAM port on a copy of the nearest leaf of its read registers, placed in
# front of its clock pins
set read_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.(a_|b_)?read_data\\?\[} [$inst getName] -> wrapper port]} {
    dict lappend read_registers [list $wrapper [string toupper [string index $port 0]]] $inst
    dict lappend read_registers [list $wrapper *] $inst
  }
}
set copies 0
dict for {key pins} $macro_ports {
  lassign $key macro port
  set wrapper [regsub {\.u_macro$} [$macro getName] ""]
  if {[dict exists $read_registers [list $wrapper $port]]} {
    set registers [dict get $read_registers [list $wrapper $port]]
  } elseif {[dict exists $read_registers [list $wrapper ""]]} {
    set registers [dict get $read_registers [list $wrapper ""]]
  } elseif {[dict exists $read_registers [list $wrapper *]]} {
    set registers [dict get $read_registers [list $wrapper *]]
  } else {
    error "no read register found for [$macro getName] port $port"
  }
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    set box [$pin getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set candidates {}
  foreach register $registers {
    set pin [$register findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set leaf [$pin getNet]
    set origin [[[$leaf getFirstOutput] getInst] getOrigin]
    set distance [expr {abs([lindex $origin 0] - $pin_x) + abs([lindex $origin 1] - $pin_y)}]
    lappend candidates [list $distance [$leaf getName]]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 -unique $candidates] {
    lassign $candidate distance leaf
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    set parent ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    if {$parent ne "" && [llength [$parent getITerms]] - 1 < $cts_cluster_size} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "every leaf of the read registers of [$macro getName] port $port has a full parent"
  }
  # Tap the tree the given levels above the leaf's parent, so that the SRAM's clock
  # leads its read registers'. A copy of the leaf keeps its polarity above an even
  # number of inverters, and a cell of the other polarity takes its place above an odd
  # one.
  set tap $parent
  set copy_master [$driver getMaster]
  set lead 0
  set net_up $parent
  set inversions 0
  set levels [expr {[regexp $macro_clock_lead_pattern [[$macro getMaster] getName]] ? $macro_clock_lead_levels : 0}]
  for {set level 1} {$level <= $levels} {incr level} {
    set output [$net_up getFirstOutput]
    if {$output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]]} {
      break
    }
    set up ""
    foreach iterm [[$output getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set up [$iterm getNet]
      }
    }
    if {$up eq "" || [llength [$up getITerms]] - 1 >= $cts_cluster_size} {
      break
    }
    if {[string match *_inv_* [[[$output getInst] getMaster] getName]]} {
      incr inversions
    }
    set net_up $up
    set tap $up
    set lead $level
  }
  set leaf_inverts [string match *_inv_* [[$driver getMaster] getName]]
  if {$inversions % 2} {
    set copy_master [[ord::get_db] findMaster [expr {$leaf_inverts ? $macro_copy_buffer : $macro_copy_inverter}]]
  }

  set name clock_macro_[incr copies]
  set copy [odb::dbInst_create $block $copy_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tap
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set box [$macro getBBox]
  if {$pin_y < ([$box yMin] + [$box yMax]) / 2.0} {
    set copy_y [expr {[$box yMin] - [dbu [expr {$macro_copy_gap + 2 * $row_height}]]}]
  } else {
    set copy_y [expr {[$box yMax] + [dbu $macro_copy_gap]}]
  }
  $copy setLocation [expr {int($pin_x)}] [expr {int($copy_y)}]
  $copy setPlacementStatus PLACED
  $copy setDoNotTouch 1
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "%s port %s: %s %s in front of the pins, on %s, %d levels above the parent of leaf %s, the nearest of %d read registers' leaves (%.0f um)" \
    [$macro getName] $port $name [$copy_master getName] [$tap getName] $lead [$driver getName] [llength [lsort -unique -index 1 $candidates]] [microns $distance]]
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Balance the group trees of clk against each other. Each tree is built on its own
# root, and their depths differ, so that a routed run found group 0 some 0.24 ns and
# group 1 some 0.11 ns ahead of group 2 at the flops (0.52 ns of skew over clk).
# Buffers after an early root mux delay its whole tree until its mean arrival at the
# flops is within the tolerance of the latest group's. Arrivals are taken with the
# test clock held off, as in functional mode.
source flow/clock_balance.tcl
set_case_analysis 0 [get_ports test_mode]
set means [group_latencies $clock_balance_roots]
report_group_latencies $means "slow, estimated"
set latest [tcl::mathfunc::max {*}[dict values $means]]
set added 0
foreach root $clock_balance_roots {
  set count 0
  while {$latest - [dict get $means $root] > $clock_balance_tolerance} {
    if {$count == $clock_balance_max} {
      error "the tree of $root stays [format %.3f [expr {$latest - [dict get $means $root]}]] ns early after $count buffers"
    }
    delay_group $root
    incr count
    incr added
    estimate_parasitics -placement
    set means [group_latencies $clock_balance_roots]
    report_group_latencies $means "slow, estimated"
  }
  puts "Root $root: $count balance buffers"
}
if {$added > 0} {
  set_dont_touch [get_cells clock_balance_*]
}
unset_case_analysis [get_ports test_mode]
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with margin for the SRAMs' inputs
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

# Join the new cells to the supply and legalize
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage cts
