# Timing and congestion report

source flow/stage.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
set stage $::env(STAGE)
set report $build/${stage}_report.txt

# Read the stage in functional mode, with the tree's latencies once it is built
if {$stage eq "place"} {
  read_corner_libraries
  read_db $build/$stage.odb
  read_sdc $::env(FUNC_SDC)
  source $rc_file
} else {
  load_clocked_stage $stage $::env(FUNC_SDC)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
# Congestion with the capacity that the global route stage holds back
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take parasitics from the wires, from the stage's own global routes, or from the
# placement. Before routing, a global route that is not kept gives the congestion,
# before the tree without the clocks.
if {$stage eq "eco"} {
  use_lef_cut_resistances
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/final.spef
  foreach {corner factor} $corner_capacitance {
    exec python3 scripts/scale_spef.py $build/final.spef $factor $build/final_$corner.spef
    read_spef -corner $corner $build/final_$corner.spef
  }
  set parasitics "extracted, with the capacitance scaled by [join $corner_capacitance { }]"
} elseif {$stage eq "route"} {
  use_lef_cut_resistances
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set parasitics "extracted"
} elseif {$stage eq "global_route"} {
  read_guides $build/global_route.guide
  estimate_parasitics -global_routing
  set parasitics "estimated from the stage's global routes"
} else {
  set skip [expr {$stage eq "place" ? [list -skip_large_fanout_nets $route_skip_fanout] : {}}]
  global_route -allow_congestion -verbose {*}$skip -congestion_report_file $build/${stage}_congestion.rpt
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Summarize each corner
proc worst {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set out [open $report w]
puts $out "Stage $stage, functional mode, parasitics $parasitics"
foreach corner {slow fast} {
  puts $out [format "%-5s setup worst slack %s ns, hold worst slack %s ns" $corner [worst $corner max] [worst $corner min]]
}
close $out
report_tns >> $report
report_wns >> $report
report_design_area >> $report

# Add the worst paths and the electrical checks
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -corner slow -group_path_count 5 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {$stage in {place cts}} {
  report_wire_length -global_route -summary >> $report
}
puts "Wrote $report"
