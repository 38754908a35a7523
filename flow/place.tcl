# Placement

source flow/stage.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
load_stage scan_stitch

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give each tied pin its own tie cell beside it. With one tie cell for the registers
# without a reset, the repairs drew a buffer tree 54 cells deep from it, whose slews
# the flow's timer leaves unchecked on a constant net and sign-off read at up to
# 2.8 ns at the read registers of store SRAM 6 (run t7).
repair_tie_fanout -separation $tie_separation

# Buffer the ports, since sign-off wants a buffer at each port that switches
buffer_ports

# Buffer the inputs that buffer_ports leaves out, and keep every input's buffer from
# later repairs. buffer_ports skips the clock ports, and in run p11 a setup repair had
# taken out rs_ready's buffer, so that the port met two gates directly.
set block [ord::get_db_block]
set port_buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  set first [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [regexp {^sg13g2_buf_} [$first getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name port_buffer_ -net_name port_buffer_]
  set_dont_touch $buffer
  lappend port_buffered [$bterm getName]
}
puts "Inputs buffered after buffer_ports: [llength $port_buffered] ([join $port_buffered {, }])"

# Place again around the stitched chains
if {$place_timing_driven} {
  global_placement -incremental -timing_driven -density $place_density
} else {
  global_placement -incremental -density $place_density
}

# Put the SRAM read registers back at the SRAM outputs, which the placement moved
place_read_registers [expr {$macro_halo + $read_register_gap}]

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin

# Repair setup ahead of the clock tree, so that routing starts with margin
if {$place_repair_timing} {
  repair_timing -setup -setup_margin $place_setup_margin
}

# Join the new cells to the supply
global_connect

# Legalize
detailed_placement
check_placement
report_design_area

save_stage place
write_def $build/placed.def
