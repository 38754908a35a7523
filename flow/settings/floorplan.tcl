# Floorplan settings

# Core and macro plan
set core_utilization 0.62
set die_aspect 1.5
set core_margin 20.16
set lane_columns 2
set lane_channel 140.0
set array_gap_west 100.0
set array_gap_east 200.0
set capture_channel 100.0
set store_channel 120.0
set store_gap_least 70.0
set store_edge_channel 80.0
set store_register_band 30.0
set store_face_strip 15.0
set core_root_pattern {^u_clocks\.u_root_mux_g\d\.u_cell$}
set port_buffer_strip 60.0
set macro_halo 10.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_distance 1
set pin_corner_avoidance 50.0
set clock_pin_span 60.0
