# Routed timing repair

source flow/stage.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
load_clocked_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# Time the routed wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max
report_worst_slack -min

# Repair the last misses on the routed design. The layout tool's own command does the
# rounds of repair, routing and extraction, so it comes from the tool layer.
source $::env(ROUTE_REPAIR_HOOK)

# Repair again at the corners' own capacitance. Sign-off times the slow corner with
# 1.12 times the capacitance of the kit's nominal rules and the fast corner with 0.88
# times, where the repair above sees the nominal extraction at both.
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
read_corner_parasitics corner_repair_before

# Note each cell's master and place, to find the nets that the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size and buffer with the fill lifted, then fill again
global_route -start_incremental
remove_fillers
repair_timing -setup -setup_margin $corner_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement

# Rip up the wires of each net on a changed or new cell, and route those nets again
set touched [dict create]
foreach inst [$block getInsts] {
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
puts "Nets rerouted after the corner repair: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/corner_repair_congestion.rpt
detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
read_corner_parasitics corner_repair_after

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
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
save_stage eco
