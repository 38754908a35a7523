# Port timing of a timing view or of the routed block

set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)

# Read the design of this side
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}
set sta_recovery_removal_checks_enabled 1

puts "SDC begin $::env(VIEW_SDC)"
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  puts "SDC error: $message"
}
puts "SDC end"

proc worst {delay direction port} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $end [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

# Report the worst setup and hold slack at each port, with no delay outside
foreach {port direction} $::env(VIEW_PORTS) {
  puts "port $port $direction max [worst max $direction $port] min [worst min $direction $port]"
}
puts "Timed the $side side at the $corner corner"
