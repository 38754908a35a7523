# Layout flow constraints

source [file join [file dirname [info script]] peq_common.sdc]
source [file join [file dirname [info script]] peq_functional.sdc]
source [file join [file dirname [info script]] peq_scan.sdc]

# Time the test mode pin
set_input_delay -clock scan_clk 40.0 [get_ports test_mode]

# Separate functional and scan clocks
# Each root mux passes clk (hclk at the fabric root) or the scan clock, never both.
set_clock_groups -logically_exclusive -group clk -group scan_clk
set_clock_groups -logically_exclusive -group hclk -group scan_clk

# Cut the stagger steps
# With scan_en free, scan_clk would reach groups 1 and 2 both directly and through the
# steps, and paths between groups would show up to 28 ns of hold miss that no shift
# sees. The steps are common to launch and capture within a group and no chain leaves
# its group, so shift is timed unstaggered here and the shift mode times the stagger.
set_disable_timing -from A1 -to X [get_cells {u_clocks.u_shift_mux_g1.u_cell u_clocks.u_shift_mux_g2.u_cell}]

# Keep slews well under the cells' limit
# Sign-off's extraction of run p11 read up to 13% more slew than the flow's on long
# nets from small cells (2.546 ns against the 2.507 ns limit of a NAND4 input, where
# the flow read 2.24 ns). A design limit of 1.8 ns lets every repair, the routed one
# too, buffer such nets. The mode files keep the cells' own limits.
set_max_transition 1.8 [current_design]
