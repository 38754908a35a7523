# Clock tree settings

# Roots and the stagger chain
set clock_root_pattern {^u_clocks\.u_root_mux_\w+\.u_cell$}
set clock_root_pin X
set stagger_pattern {^u_clocks\.(u_step\d|u_stagger_gate|u_shift_mux_g\d)\.}

# Trunk from the clk pin to the core roots. The three group roots stand together at
# the centre of the core, which is also the centre of each group's flops, since every
# group spreads over the whole core once the shift groups are balanced. The pin's
# buffer drives the trunk at full strength, with a repeater only where a stretch
# would pass the spacing. The 1,061 um from the pin to the roots need none: with four
# sg13g2_buf_16 repeaters 265 um apart the roots' outputs came at 0.96 ns, against
# 0.67 ns for p21's single sg13g2_buf_8 at the pin, since each repeater costs more
# than the wire it shortens.
set clock_port clk
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_spacing 1200
set clock_trunk_offset -10

# Tree cells. The root and the trunk of each group's tree are the strongest buffers
# and inverters, and every leaf is an sg13g2_inv_4, which drives a cluster of eight
# flops within the slew aim. With the builder free to pick its leaves, a netlist of
# 281 more cells got sg13g2_buf_4 leaves and two more levels (trial ar1). With the x8
# cells allowed as well, the store's read registers sat behind x8 stages of up to
# 0.26 ns each, 0.6 ns after the earliest sinks of their group (run rel2).
set cts_root_buffer sg13g2_buf_16
set cts_tree_cells {sg13g2_buf_16 sg13g2_inv_16}
set cts_leaf_cell sg13g2_inv_4

# Sink clusters. The kit's fanout limit of 8 binds the leaves.
set cts_cluster_size 8
set cts_cluster_diameter 100

# Each group's tree is held to 0.15 ns and spends no skew on timing: with 0.4 ns and
# 0.2 ns of useful skew, the SRAM clock pins came 0.27 ns before their flops and the
# routed skew over clk was 0.521 ns.
set cts_max_skew 0.15
set cts_useful_skew 0.0

# SRAM clock pins. They are taken off the tree while it is built, and each port is
# then driven by a copy of the leaf of its read registers that stands nearest to its
# clock pins, from the same parent net, placed just outside the halo in front of the
# pins. The SRAM and the registers that capture its output then share their branch
# down to the last level. Left to the builder, four store SRAMs were clocked 0.45 ns
# after their read registers (trial ar2). A copy left beside a far leaf drove 400 um
# to the pins with a 0.33 ns slew (trial t3).
set macro_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set macro_master_pattern {^RM_IHPSG13_}
set macro_copy_gap 12.0
# Tree levels by which an SRAM's clock leads its read registers' leaves. Hung at the
# leaf's parent, the SRAMs came up to 0.22 ns after the registers that capture their
# 6.8 ns read, and the store SRAMs' read paths missed setup by up to 0.053 ns (runs t7
# and t8). Led through an even number of inverters, up to two levels, they came
# 0.70 ns before the latest flop, over the 0.5 ns skew limit (t9).
set macro_clock_lead_levels 1
# SRAMs whose clock leads: the store SRAMs, whose read paths missed. Led as well, the
# lane SRAMs became the earliest sinks of clk, 0.2 ns before the mean, and took its
# skew to 0.515 ns (t10).
set macro_clock_lead_pattern {^RM_IHPSG13_1P_512x64_}
set macro_copy_buffer sg13g2_buf_4
set macro_copy_inverter sg13g2_inv_4

# Repair behind the tree. The lanes' side multiplier paths lose about 0.3 ns from the
# tree stage's estimate to the routed extraction, more than the routed repair can win
# back once the wires are fixed: with 0.05 ns here the padded netlist kept only
# 0.018 ns after it (trial t4), so the tree stage aims at the routed repair's margin.
set cts_setup_margin 0.3
set cts_hold_margin 0.1

# Balance of the group trees of clk: buffers after an early root until its mean flop
# arrival is within the tolerance of the latest group's
set clock_balance_roots {g0 g1 g2}
set clock_balance_cell sg13g2_buf_8
set clock_balance_tolerance 0.04
# Ten buffers at most: with each tree held to 0.15 ns, one placement left group 1's
# tree 0.58 ns early, which took seven
set clock_balance_max 10
