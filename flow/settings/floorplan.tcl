# Floorplan settings

# Outline, fixed at RTL freeze. The plan derives it (Die size) from 4.170 mm2 of
# cells and macros at 62% on a 1.5:1 die with a 20 um core margin; fixed, it stays put
# when a later netlist change moves the cell area, and with it the macros, pins and
# supply taps.
set die_size {3231.90 2154.60}
set core_origin {20.16 22.68}
set core_size {3191.52 2109.24}

# Core and macro plan
set core_utilization 0.62
set die_aspect 1.5
set core_margin 20.16
# One lane column of six rows, each strip along its tile's north edge, 459 um from
# the west column and 300 um from the store column (centred in what is left). With
# two columns the 62% core left 33 to 40 um beside the array and global route
# overflowed on thousands of edges (runs p8, c1); one column leaves the logic of
# each row about 1,000 um of width beside its strip (runs/14_one_column_at_62.rst).
set lane_columns 1
set lane_channel 140.0
set array_gap_west 459.0
set array_gap_east 300.0
set capture_channel 100.0
# The store banks stand in facing pairs around 120 um pin channels, and the pairs
# back to back, 24 um apart, so that the column fits the 62% core's height
set store_channel 120.0
set store_gap_least 24.0
# The channel east of the banks takes the read data, the east pins' wires and, in a
# strip at the core edge, their buffers; the pins stand beside the banks
set store_edge_channel 160.0
set store_register_band 30.0
set store_face_strip 15.0
set core_root_pattern {^u_clocks\.u_root_mux_g\d\.u_cell$}
set port_buffer_strip 30.0
set east_pins_beside_banks 1
set macro_halo 10.0
# Strip rows are kept free of cells only for this width beside each strip; the rest
# of the row holds the lane's logic
set strip_band_keepout 40.0
# The first placement fences each lane's logic below its strip, from this far west
# of the strip to this far east of it
set lane_fence_west 480.0
set lane_fence_east 250.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_distance 1
set pin_corner_avoidance 50.0
set clock_pin_span 60.0
