Planned clock tree
==================

Up to p21 the tree stage gave the tree builder the root nets and a cluster
size, and the builder chose the cells, the levels and where the SRAM clock
pins hang. ``18_clock_tree_reading.rst`` shows what that cost: a netlist of
281 more cells (ar1) got ``sg13g2_buf_4`` leaves and two more levels in two
groups, 0.43 ns more insertion, and 3.086 ns against the 3.0 ns limit. The
tree stage now builds a tree that the settings describe
(``flow/settings/cts.tcl``):

=========================  ====================================================
Part                       Setting
=========================  ====================================================
Trunk                      the ``clk`` pin's buffer, ``sg13g2_buf_16``, drives
                           the 1,061 um to the three core roots, with a
                           repeater only where a stretch passes 1,200 um
Roots                      the three group root muxes, fixed together at the
                           centre of the core, which is also the centre of each
                           group's flops; the tree's root cell
                           ``sg13g2_buf_16``
Tree cells                 ``sg13g2_buf_16``, ``sg13g2_buf_8``,
                           ``sg13g2_inv_16``, ``sg13g2_inv_8``
Leaves                     ``sg13g2_inv_4`` only, eight sinks at most (the
                           kit's fanout limit), within 100 um
SRAM clock pins            off the tree while it is built, then each port on a
                           copy of the leaf of its read registers that stands
                           nearest its clock pins, on the same parent net,
                           placed 12 um outside the halo in front of the pins
Repair behind the tree     setup margin 0.3 ns (was 0.05), hold margin 0.1 ns
Group balance              as before, ``sg13g2_buf_8`` behind an early root
=========================  ====================================================

Trials
------

Each trial ran the tree stage and everything after it on two placements of
the flow at ``fbe3c28``: p21's (146,880 cells) and ar1's, whose netlist is
that of the padded reads in the gain unit (147,161 cells). The floorplan is
the same for both, and the placements are the ones that a clean build of
either netlist gives. The figures are the flow's routed repair report
(``eco_report.txt``, capacitance scaled by 1.12 and 0.88) and ``make
check-clocks``.

t1
   Trunk with four ``sg13g2_buf_16`` repeaters 265 um apart, SRAM ports on a
   copy of the leaf that clocks most of their read registers. On the estimated
   wires the three core trees took 1.34 to 1.54 ns from their roots on both
   netlists, against 1.35 to 1.73 ns in p21 and 1.32 to 2.12 ns in ar1, but
   the root mux outputs came at 0.96 ns, against 0.67 ns for p21's single
   ``sg13g2_buf_8`` at the pin. Each repeater takes about 0.15 ns for a
   stretch whose wire costs far less. p21's netlist met setup with 0.112 ns
   and the clock limits with 2.575 ns of insertion, and the padded netlist
   missed setup by 0.004 ns on a store SRAM read.
t2
   No repeater. The groups' estimated mean arrival fell from 2.48 to 2.51 ns
   to 2.25 to 2.28 ns, and p21's netlist routed to 2.205 ns of insertion.
   The padded netlist missed setup by 0.045 ns, again on a store SRAM read.
   With the majority leaf, the copy drove the SRAM from wherever that leaf
   stood, and the SRAM came about 0.1 ns after the register that caught its
   output::

      2.34    2.34   clock network delay (propagated)   (SRAM, late)
      2.02   10.02   clock network delay (propagated)   (read register, early)
                                 -0.05   slack (VIOLATED)

t3
   The leaf of the earliest read register at the tree stage. That leaf stood
   400 um from the clock pins of store SRAM 4, and its copy, left beside it,
   drove the pins with a 0.33 ns slew. The padded netlist missed setup by
   0.177 ns.
t4
   The leaf nearest the clock pins, its copy in front of the pins. The SRAM
   pins came within -0.129 to +0.045 ns of the mean of their read registers
   (``make clock-levels`` on p21's netlist). p21's netlist met setup with
   0.216 ns; the padded netlist kept 0.018 ns. Its worst paths, the lanes'
   side multiplier (``side_product``) and the BIST enables of the store
   SRAMs, lost about 0.3 ns from the tree stage's estimate to the routed
   extraction (from +0.04 to -0.76 ns at detailed route), more than the routed
   repair wins back once the wires are fixed.
t5
   t4, with the tree stage's setup repair aiming at 0.3 ns. The padded
   netlist reached global route at 0.00 ns (t4: -0.94 ns) and kept 0.038 ns
   after the routed repair. Its worst path is now the BIST enable of store
   SRAM 7, which runs through two ``sg13g2_dlygate4sd3_1`` cells that the
   hold repair put on the shared part of the net for the nearer SRAMs::

      u_mbist.write_q[2]$_DFF_PP0_ -> ... -> u_store.gen_macro[7].u_sram.u_macro/A_BIST_MEN
      rebuffer30832/X (sg13g2_dlygate4sd3_1)    1.00
      load_slew37237/X (sg13g2_dlygate4sd3_1)   0.79
                                  0.04   slack (MET)

The flow at t5 is the one committed.

Results
-------

==========================================  ===============  ===============  ===============  ===============
Figure                                      t4, p21's        t4, padded       t5, p21's        t5, padded
==========================================  ===============  ===============  ===============  ===============
Core trees from the root, estimated         1.34 to 1.50 ns  1.38 to 1.54 ns  1.34 to 1.50 ns  1.38 to 1.54 ns
Levels below the root                       7 to 10          8 to 9           7 to 10          8 to 9
Group means after the routed balance        2.00 to 2.02 ns  2.14 to 2.19 ns  1.99 to 2.02 ns  2.13 to 2.18 ns
clk insertion, slow, mean and max           2.020, 2.211 ns  2.170, 2.291 ns  2.017, 2.219 ns  2.159, 2.337 ns
Left to the 3.0 ns limit                    0.789 ns         0.709 ns         0.781 ns         0.663 ns
clk skew, slow                              0.384 ns         0.237 ns         0.388 ns         0.296 ns
clk insertion and skew, fast                1.012, 0.194 ns  1.009, 0.128 ns  1.016, 0.195 ns  1.026, 0.151 ns
hclk insertion and skew, slow               1.193, 0.054 ns  1.265, 0.052 ns  1.189, 0.056 ns  1.274, 0.054 ns
Shift stagger, fast, least gap              5.553 ns         5.626 ns         5.588 ns         5.678 ns
Flow setup, slow                            +0.216 ns        +0.018 ns        +0.186 ns        +0.038 ns
Flow hold, fast                             +0.089 ns        +0.096 ns        +0.090 ns        +0.095 ns
Global route, gcell edges over capacity     0                0                1                0
Router violations                           0                0                0                0
Design area                                 4.650 mm2        4.648 mm2        4.655 mm2        4.639 mm2
==========================================  ===============  ===============  ===============  ===============

For comparison, p21 had 2.475 and 2.646 ns of insertion (0.354 ns left),
0.286 ns of skew and +0.136 ns of setup in the flow, and ar1 had 3.086 ns of
insertion. On either netlist the planned tree leaves more than 0.66 ns to the
insertion limit, so it meets the margin of 0.3 ns that a later ECO needs.

What stays open
---------------

The builder still picks the number of levels (7 to 10 below the root) from
the sink count and spread of each group, but with the cells held the three
trees of a netlist come within 0.2 ns of each other, and the group balance
adds at most two buffers. The padded netlist, which the RTL now has, keeps
only 0.038 ns of setup in the flow, on the BIST enables of the far store
SRAMs, whose hold delay sits on the shared part of the net. Sign-off judges
it on the closing layout. The skew on p21's netlist (0.388 ns) comes from a
few early flops of group 0 (1.831 ns against a mean of 2.017 ns), which no
trial traced. Hold buffers and the shift IR drop were not measured on these
trials; ``make checks`` measures them on the closing layout.
