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

# Build a tree on each root. IHP's fanout limit of 8 holds in the tree too. The tree
# builder spaces its own buffers: held to 160 um apart, the trees took 1 to 2 ns more.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $root_nets \
  -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew \
  -useful_skew $cts_useful_skew
report_cts

# Take the port budgets from the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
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
