# Global route

source flow/stage.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
load_clocked_stage cts

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and count the gcell edges left over capacity. The router writes its
# congestion report only where edges stay over capacity, and each route ends with a
# table whose Total row gives the overflow. The count is taken from the report where
# there is one, and from that table where there is none; with neither, the stage
# stops. The report is removed before each route, so that none is left from an
# earlier run. The count after the repair goes to global_route_congestion.rpt, which
# the flow gate reads.
proc route_and_count {report args} {
  file delete -force $report
  tee -variable log [list global_route {*}$args -verbose -allow_congestion -congestion_report_file $report]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log]
  if {[file exists $report]} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    if {$count == 0} {
      error "global route wrote $report with no gcell edge in it"
    }
    set source "the congestion report"
  } elseif {[llength $totals] > 0} {
    set count [lindex $totals end]
    if {$count != 0} {
      error "global route wrote no congestion report, but its table gives $count gcell edges over capacity"
    }
    set source "the router's final table"
  } else {
    error "global route wrote neither a congestion report nor a final table"
  }
  puts "Global route: $count gcell edges over capacity, from $source"
  return [list $count $source]
}

proc record_overflow {report count source} {
  if {$count == 0} {
    set file [open $report w]
    puts $file "# gcell_edges_over_capacity 0, from $source"
    close $file
  }
}

route_and_count $build/global_route_congestion_first.rpt
report_wire_length -global_route -summary

# Repair on the routes' parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_connect
detailed_placement
check_placement
lassign [route_and_count $build/global_route_congestion.rpt -end_incremental] overflow source
record_overflow $build/global_route_congestion.rpt $overflow $source

# Repair antennas on the routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_antennas

# Report where the repairs left timing, and warn where setup is missed by more than
# the wires' extraction gives back
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$route_setup_reach} {
  puts [format "Warning: setup misses by %.3f ns on the global routes, more than the wires' extraction gives back" [expr {-$setup_slack}]]
}

save_stage global_route
write_guides $build/global_route.guide
