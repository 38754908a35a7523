# Stand-alone timing of a hand-off mode

set handoff $::env(CHECK_HANDOFF)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)

# Read the hand-off netlist and parasitics, and the kit's Liberty files alone
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $handoff/final.v
link_design peq
read_spef $handoff/peq_$corner.spef

# Time recovery and removal too, as sign-off does
set sta_recovery_removal_checks_enabled 1

# Read the constraints, with every message between the marks
puts "SDC begin $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "SDC error: $message"
}
puts "SDC end"

# Write back what was applied
write_sdc -no_timestamp -digits 4 $::env(CHECK_REWRITTEN)

# Report the worst path of each kind
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "worst $kind none"
    continue
  }
  set path [lindex $paths 0]
  puts [format "worst %s %.4f %s -> %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -digits 4 -fields {slew cap}
}
puts "Timed $mode mode at the $corner corner"
