# Routed timing repair

source flow/stage.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
load_clocked_stage route
use_lef_cut_resistances
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# Time the routed wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max
report_worst_slack -min

# Extract, and give each corner its own capacitance. Sign-off times the slow corner
# with 1.12 times the capacitance of the kit's nominal rules and the fast corner with
# 0.88 times, where the routed repair's own extraction is nominal at both.
proc read_corner_parasitics {name} {
  global build rcx_rules corner_capacitance
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/$name.spef
  foreach {corner factor} $corner_capacitance {
    exec python3 scripts/scale_spef.py $build/$name.spef $factor $build/${name}_$corner.spef
    read_spef -corner $corner $build/${name}_$corner.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Note each cell's master and place, to find the nets that a repair touches
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Rip up the wires of each net on a changed or new cell, and route those nets again
proc route_changes {before what congestion_report} {
  global route_iterations build
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "Nets rerouted after $what: [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# Balance the group trees of clk again on the routed wires. The tree stage balances
# them by estimated wires, and routing moves them apart: in run p20 group 2 reached
# the flops 0.28 ns after group 0 and 0.24 ns after group 1 at the slow corner, for
# 0.487 ns of skew over clk against the limit of 0.5 ns. Group 2's root mux, which
# had no balance buffer, drove its tree's first wire itself, and a buffer beside it
# made that tree 0.19 ns faster (run c1), so each root first gets one. A buffer is
# then added to a group only while it is early by more than about half a buffer's
# delay, which the tolerance states.
proc balance_round {roots what} {
  global build fill_cells
  set before [cell_states]
  global_route -start_incremental
  remove_fillers
  foreach root $roots {
    delay_group $root
    puts "$what: one more balance buffer on $root"
  }
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement
  route_changes $before $what $build/clock_balance_congestion.rpt
  read_corner_parasitics clock_balance_after
}
source flow/clock_balance.tcl
read_corner_parasitics clock_balance_before
set_case_analysis 0 [get_ports test_mode]
set bare {}
foreach root $clock_balance_roots {
  set mux [[ord::get_db_block] findInst u_clocks.u_root_mux_$root.u_cell]
  set buffered 0
  foreach iterm [[[$mux findITerm $clock_root_pin] getNet] getITerms] {
    if {[string match clock_balance_* [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    lappend bare $root
  }
}
report_group_latencies [group_latencies $clock_balance_roots] "slow, extracted"
if {[llength $bare] > 0} {
  balance_round $bare "Root buffers"
}
set means [group_latencies $clock_balance_roots]
report_group_latencies $means "slow, extracted"
for {set round 1} {$round <= $routed_balance_rounds} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early {}
  foreach root $clock_balance_roots {
    if {$latest - [dict get $means $root] > $routed_balance_tolerance} {
      lappend early $root
    }
  }
  if {[llength $early] == 0} {
    break
  }
  balance_round $early "Clock balance round $round"
  set means [group_latencies $clock_balance_roots]
  report_group_latencies $means "slow, extracted"
}
set_dont_touch [get_cells clock_balance_*]
unset_case_analysis [get_ports test_mode]

# Take the port budgets from the balanced trees, as sign-off does
read_sdc $sdc
set_propagated_clock [all_clocks]

# Hold the reset tree from rst_n for the repairs, after the constraints are read, since
# their own bound of 8.0 ns on the same paths replaces an earlier one. In capture the
# tester's rst_n has 50 ns less 40 ns of input delay, the 1.5 ns uncertainty and the
# offset of the register clock from its mean, which leaves the tree about 7.44 ns.
set_max_delay $reset_tree_bound -ignore_clock_latency -from [get_ports rst_n]
source flow/reset_bound.tcl
check_reset_bound $reset_tree_bound

# Repair the last misses on the routed design. The layout tool's own command does the
# rounds of repair, routing and extraction, so it comes from the tool layer.
source $::env(ROUTE_REPAIR_HOOK)

# Repair again at the corners' own capacitance
read_corner_parasitics corner_repair_before

# Pins over the flow's slew limit, from the timer's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set lines [split [sta::redirect_string_end] "\n"]
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew report line not understood: $line"
    }
  }
  return $pins
}

# Buffer a net at its driver
proc buffer_at_driver {name} {
  global slew_mend_buffer
  set net [get_nets $name]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "net $name has [llength $drivers] driving cell pins"
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $drivers]]]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net $name -buffer_cell $slew_mend_buffer -location [list $x $y] \
    -buffer_name slew_mend -net_name slew_mend
  puts "Buffered $name at its driver [get_full_name $drivers] ($x, $y)"
}

# Buffer slow load pins of one net at their own place, for a wire whose far end is
# slow while its driver is not
proc buffer_at_loads {pins} {
  global slew_mend_buffer
  set xs {}
  set ys {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  # Place it at the pin nearest their middle, since the middle can lie in an SRAM
  set middle_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set middle_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set nearest ""
  foreach x $xs y $ys {
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  set location [list [microns [lindex $nearest 1]] [microns [lindex $nearest 2]]]
  insert_buffer -load_pins $pins -buffer_cell $slew_mend_buffer -location $location \
    -buffer_name slew_mend -net_name slew_mend
  puts "Buffered [llength $pins] loads at ($location): [lindex $pins 0]"
}

# Size and buffer with the fill lifted, then fill again
set before [cell_states]
global_route -start_incremental
remove_fillers
repair_timing -setup -setup_margin $corner_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement
route_changes $before "the corner repair" $build/corner_repair_congestion.rpt
read_corner_parasitics corner_repair_after

# Buffer each net that is left over the routed slew limit at the corners'
# capacitance, and route it again. The repairs above read such a net by
# their own estimate of its wire, and the router may reroute a net that no repair
# touched: in run p18 the corner repair's routing took the net of an sg13g2_a22oi_1 in
# the capture channel from 51 fF to 195 fF, 825 um of wire round the lower capture
# SRAM for a 270 um span, which read 2.55 ns here and 2.578 ns at sign-off, over the
# cell's 2.507 ns limit.
# The limit is tighter than the design's, since the flow and sign-off time slow
# edges apart. Nets that must stay as drawn, the stagger chain's, are left out.
set_max_transition $routed_slew_limit [current_design]
for {set round 1} {$round <= $slew_mend_rounds} {incr round} {
  set nets [dict create]
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    set kept 0
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
        set kept 1
      }
    }
    if {$kept || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      puts "Kept as drawn: [get_full_name $net]"
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      dict set nets $name {}
    }
    if {[get_property [get_pins $pin] direction] eq "input"} {
      dict lappend nets $name $pin
    } else {
      dict set nets $name driver
    }
  }
  puts "Nets over the slew limit, round $round: [dict size $nets]"
  if {[dict size $nets] == 0} {
    break
  }
  set before [cell_states]
  global_route -start_incremental
  remove_fillers
  # Buffer a slow driver at its place, a few slow loads each at theirs, and more of
  # them with one buffer in their middle
  dict for {name loads} $nets {
    set loads [lsort -unique $loads]
    if {"driver" in $loads} {
      buffer_at_driver $name
    } elseif {[llength $loads] <= $slew_mend_load_pins} {
      foreach pin $loads {
        buffer_at_loads [list $pin]
      }
    } else {
      buffer_at_loads $loads
    }
  }
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement
  route_changes $before "slew mend round $round" $build/slew_mend_congestion.rpt
  read_corner_parasitics slew_mend_after
}
puts "Pins over the slew limit at the end: [llength [slew_violators]]"

# Repair the antennas that the routing of the repairs left. The repair at global
# route sees only its own routes, and in run rel3 the slew mend's routing left rst_n
# with 580 times the gate area of its input buffer on TopMetal1, over the limit of
# 200 at sign-off.
set antennas [check_antennas -report_file $build/eco_antennas_before.rpt]
puts "Antenna violations after the repairs: $antennas"
if {$antennas > 0} {
  set before [cell_states]
  global_route -start_incremental
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement
  route_changes $before "the antenna repair" $build/antenna_congestion.rpt
  read_corner_parasitics antenna_repair_after
}

# Count what the router could not mend
set drc_report $build/eco_drc.rpt
drt::check_drc -output_file $drc_report
set drc [open $drc_report]
set violations [regexp -all {violation type:} [read $drc]]
close $drc
set report [open $build/eco_drc_count.txt w]
puts $report "router_violations $violations"
close $report
puts "Router violations left: $violations"
check_antennas -report_file $build/eco_antennas.rpt

# Write the routed design, its netlist without fill, and the checkpoint
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_design_area
check_reset_bound $reset_tree_bound
report_checks -from [get_ports rst_n] -path_delay max -format end
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
save_stage eco
