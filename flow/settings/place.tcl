# Placement settings

# Cells and density
set place_dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1
}
set signal_layers Metal1-TopMetal1
set clock_layers Metal2-TopMetal1
# The placer's target density stays under the cells' share of the free area. With
# the bank column's face strip, three placement seeds left global route over capacity
# on 9, 144 and 217 gcell edges at 0.62, and on 2, 10 and 145 at 0.50.
set place_density 0.50
set keep_cells {sg13g2_dlygate*}
set place_timing_driven 1
set place_repair_timing 1
set place_setup_margin 0.1
# Gap from each tie cell to the pin it ties
set tie_separation 1.0
# Distance of the SRAM read registers from the SRAM's halo
set read_register_gap 1.0

# Routing estimate
set route_skip_fanout 1000
set layer_adjustments {Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Margins of the slew and load repairs. Sign-off's own extraction read slews up to 7%
# and loads up to 3% above the flow's on the routed design of run p9, and a BIST
# address pin of a 512x64 SRAM over its fast corner limit (0.424 ns for 0.38 ns),
# whose slow limit (0.595 ns) the flow repairs to. A fifth of the slew limit and a
# tenth of the load limit are kept in hand.
set design_slew_margin 20
set design_cap_margin 10

# Buffer for the inputs that buffer_ports leaves out, the clock ports among them
set port_buffer_cell sg13g2_buf_8
