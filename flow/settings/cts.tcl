# Clock tree settings

# Roots and the stagger chain
set clock_root_pattern {^u_clocks\.u_root_mux_\w+\.u_cell$}
set clock_root_pin X
set stagger_pattern {^u_clocks\.(u_step\d|u_stagger_gate|u_shift_mux_g\d)\.}

# Tree. Each group's tree is held to 0.15 ns and spends no skew on timing: with 0.4
# ns and 0.2 ns of useful skew, the SRAM clock pins came 0.27 ns before their flops
# and the routed skew over clk was 0.521 ns.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_useful_skew 0.0

# Repair behind the tree
set cts_setup_margin 0.05
set cts_hold_margin 0.1

# Balance of the group trees of clk: buffers after an early root until its mean flop
# arrival is within the tolerance of the latest group's
set clock_balance_roots {g0 g1 g2}
set clock_balance_cell sg13g2_buf_8
set clock_balance_tolerance 0.04
# Ten buffers at most: with each tree held to 0.15 ns, one placement left group 1's
# tree 0.58 ns early, which took seven
set clock_balance_max 10
