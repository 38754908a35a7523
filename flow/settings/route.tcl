# Routing settings

# Capacity that global route holds back on each layer for the detailed router. Metal1
# keeps 0.9, since the rails and the cells' pins take it. The other layers keep the
# platform's 0.05: with the placement estimate's 0.65 on Metal2 and 0.5 on Metal3,
# which were chosen to shorten detailed routing, run p14's global route ended on 2
# gcell edges over capacity that the detailed router routed clean; at 0.05 it ends on
# none, and detailed routing stays clean (run g1, runs/13_global_route_capacity.rst).
set route_layer_adjustments {Metal1 0.9 Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Fill, without decap, which breaks Metal1 spacing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair on the global routes
set route_setup_margin 0.0
set route_hold_margin 0.1
set route_setup_reach 0.5

# Detailed route and extraction
set route_iterations 64
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Routed timing repair
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_rounds 3

# Repair at the corners' capacitance, as sign-off scales the kit's nominal rules
set corner_capacitance {slow 1.12 fast 0.88}
# The setup margin of the repair at the corners' capacitance. With 0.05 ns, run p17
# met setup by 0.050 ns here and missed it by 0.017 ns at sign-off, on a BIST data
# net whose 1.2 ns slews behind sg13g2_inv_1 cells the two time differently. With
# 0.15 ns, run p19 met by 0.136 ns here and by 0.0004 ns at sign-off on that path,
# which the repair read at +0.188 ns and so left as it was: sign-off read 0.236 ns
# more on it, most of it at stages behind slow edges. With 0.35 ns the repair
# resizes that path to +1.5 ns here, the worst slack here stays at +0.141 ns (SRAM
# read paths, which sizing cannot shorten), and sign-off's worst setup slack is
# +0.119 ns (run o10, runs/15_routed_slew_and_margin.rst).
set corner_setup_margin 0.35
# Bound of the reset tree from rst_n in the routed repair, for capture mode
set reset_tree_bound 7.2
# Slew limit of the routed repairs. Sign-off read a BIST enable path of the padded
# netlist 0.25 ns slower than the flow, most of it behind an sg13g2_inv_1 that drove
# 229 fF with a 1.44 ns slew and an sg13g2_buf_2 behind a 0.36 ns one, so that the
# flow's +0.038 ns was -0.215 ns there (trial t5). 358 pins were over 1.2 ns and 843
# over 1.0 ns.
set routed_slew_limit 1.0
# Buffer put at the driver of a routed net over the slew limit
set slew_mend_buffer sg13g2_buf_4
# Rounds of the slew mend. Each round routes its buffers' nets again, and in t10 the
# third round left 63 pins over the limit, two store SRAM pins among them at sign-off.
set slew_mend_rounds 6
# Most slow loads of one net that get a buffer each at their own place, where more
# share one in their middle. A wire's far end can stay slow behind any driver: in run
# t6 a sg13g2_buf_16 left 0.41 ns at two store SRAMs' A_BIST_MEN pins, over their
# 0.38 ns limit at the fast corner, and in t7 the slew mend buffered a tie cell's net
# at its driver while 13 reset pins at its far end stayed at 2.8 ns.
set slew_mend_load_pins 4

# Balance buffers on the routed clock trees: rounds, and how early a group must be
# to get one more (an sg13g2_buf_8 adds about 0.105 ns at the slow corner)
set routed_balance_rounds 4
set routed_balance_tolerance 0.06
