Clock trees of p21 and ar1, level by level
==========================================

``clk`` enters at its port buffer and reaches the three core group roots
(``u_clocks.u_root_mux_g0`` to ``_g2``), and ``hclk`` the fabric root. The
tree stage builds one tree on each root's net and puts ``sg13g2_buf_8``
balance buffers (``clock_balance_*``) between an early root mux and its tree,
and the routed repair adds more. In trial ar1 (``17_padded_reads_trial.rst``)
the insertion delay of ``clk`` reached 3.086 ns at the slow corner against
p21's 2.646 ns (``make check-clocks``). This record reads the routed trees of
both runs to show where that came from.

Reading a tree
--------------

``make clock-levels`` walks each tree of a routed layout from the clock port
through the root mux and the balance buffers to the tree root, the net after
the last balance buffer, and from there level by level to the sinks. A tree
cell is a buffer or inverter on a clock net, every other load is a sink, and a
leaf is a cell that drives sinks. The functional mode session times the trees
at the slow corner on ``final_slow.spef`` (capacitance scaled by 1.12) with the
5% late derate of the constraints. The shift mode session times the stagger
path of ``scan_clk`` in the same way. You run it on any routed build folder,
and you can point the reports elsewhere where that folder is not yours::

   make clock-levels BUILD=<build folder of p21> LEVELS_OUT=build/levels-p21
   python3 scripts/clock_levels_table.py p21=build/levels-p21/clock_levels_func.txt \
       ar1=build/levels-ar1/clock_levels_func.txt

Each run took about 10 seconds for both modes on two threads. The tables
below come from ``scripts/clock_levels_table.py`` and the report lines from
``clock_levels_func.txt`` and ``clock_levels_shift.txt`` of each run. In the
level tables a level's delay is the mean and max over its cells of the time
from the output of the cell before it, so it holds the wire into the cell, and
the kinds are the two most common masters without the ``sg13g2_`` prefix.

The script reads the layout tool's timer, which gives the insertion 0.01 to
0.02 ns below ``make check-clocks`` on the same extraction (p21 max 2.632 ns
against 2.646 ns, ar1 max 3.067 ns against 3.086 ns). The limits are judged by
``make check-clocks``, not here. Wire lengths are those of the routed wires in
the database. On two nets of p21 they are within 0.3% of the segment sums in
``final.def`` (``clknet_0__001035_`` 682.4 against 681.1 um,
``port_buffer_261`` 1,237.8 against 1,234.6 um). The tree cells that the
script counts for each root equal the buffers that the tree stage reports
creating for it in ``cts.log`` (933, 945, 948 and 22 in p21, 981, 1,042, 930
and 25 in ar1). The insertion figures take the flop and SRAM clock pins, the
same 6,010, 6,014 and 5,888 sinks of the core groups as the clock check, and
the SRAMs' BIST clock pins count as sinks only.

From the clock pin to the tree roots
------------------------------------

``port_buffer_260`` (``sg13g2_buf_8``) drives one net from the ``clk`` pin to
the three root muxes (``sg13g2_mux2_2``) at the centre of the core. Behind each
mux the balance buffers take 0.100 to 0.108 ns each, and the first one after a
mux 0.122 to 0.130 ns, except p21's single buffer on group 2, which drives
793 um and takes 0.180 ns.

==================================  ===================  ===================
Figure                              p21                  ar1
==================================  ===================  ===================
Port buffer net to the root muxes   1,237.8 um           1,699.4 um
Slew at the port buffer output      0.195 ns             0.199 ns
Slew at the root mux inputs         0.205 ns             0.269 ns
Root mux outputs (arrival)          0.587 to 0.593 ns    0.648 to 0.653 ns
Balance buffers g0, g1, g2          5, 3, 1              4, 8, 1
Tree roots g0, g1, g2 (arrival)     1.128, 0.912,        1.089, 1.491,
                                    0.768 ns             0.781 ns
``hclk`` port buffer net            444.1 um             8.6 um
Fabric root mux output (arrival)    0.412 ns             0.389 ns
==================================  ===================  ===================

In p21::

   pin                                      cell                   fanout   wire_um  in_slew  slew_ns  wire_ns delay_ns arrival_ns
   clk                                      port                        1      27.6        -    0.072    0.000    0.000      0.000
   port_buffer_260/X                        sg13g2_buf_8                3    1237.8    0.072    0.195    0.042    0.285      0.285
   u_clocks.u_root_mux_g0.u_cell/X          sg13g2_mux2_2               1      27.4    0.205    0.070    0.037    0.308      0.593

In ar1::

   port_buffer_260/X                        sg13g2_buf_8                3    1699.4    0.072    0.199    0.042    0.260      0.260
   u_clocks.u_root_mux_g0.u_cell/X          sg13g2_mux2_2               1      26.1    0.269    0.073    0.098    0.394      0.653

The 0.042 ns before the port buffer is the driving cell that the constraints
put on the port. The port buffer's net carries the slowest slew on the way to
the tree roots, and in ar1 it is 462 um longer, which puts every root mux
output about 0.06 ns later.

The trees of p21
----------------

The three core trees of p21 have 8, 9 and 9 levels below the tree root, and
every sink of a group sits at the same depth. The cells of group 0 grow by
level as 1, 1, 3, 4, 16, 19, 120 and 769, and several upper levels do not
branch: levels with a mean fanout under 2 are levels 1, 3 and 5 of group 0,
1, 3, 4 and 5 of group 1, and 2, 3, 5 and 6 of group 2. Their cells drive nets
of up to 1.8 mm. A buffer level takes 0.13 to 0.26 ns on average, an inverter
level in the middle of a tree 0.11 to 0.14 ns, and the leaf level 0.083 to
0.085 ns. The leaves are 2,287 cells in the core trees, 2,027 of them
``sg13g2_inv_4``, and with the fabric tree's 16 they are the 2,303 leaves
counted in the padded reads trial. They hold 7.8 to 7.9 sinks on average over
a mean diameter of 60 to 63 um.

The 16 SRAMs hang at the leaf level of their group, on leaves of one to eight
sinks, and their clock pins arrive within 0.052 ns of the mean of their
wrapper's read registers (``*read_data*``). The column early_ns gives how much
earlier the SRAM pin is than its registers, and the pins of lane 4 lie
furthest behind::

   pin                                          group  depth leaf                           leaf_cell      fanout arrival_ns registers    mean_ns early_ns
   u_store.gen_macro[0].u_sram.u_macro/A_CLK    g1         9 clkbuf_leaf_733__001034_       sg13g2_inv_16       5      2.596        64      2.604   +0.008
   gen_lane[4].u_lane.u_sram.u_macro/A_CLK      g2         9 clkbuf_leaf_280__001036_       sg13g2_inv_2        4      2.535        64      2.483   -0.052

Where ar1's 0.4 ns came from
----------------------------

The tree builder built groups 0 and 2 of ar1 two levels deeper than in p21
(10, and 10 to 11, against 8 and 9) and ended both on ``sg13g2_buf_4``
leaves, which take 0.181 to 0.182 ns where the ``sg13g2_inv_4`` leaves of p21
take 0.083 to 0.085 ns. Group 0 has an inverter level above its leaves
(level 9, 154 cells, 110 of them ``sg13g2_inv_8``), and group 2 branches late
(1 to 7 cells a level down to level 7, then 16, 85, 483 and 321). From tree
root to the mean sink group 0 takes 1.825 ns against 1.325 ns and group 2
2.104 ns against 1.677 ns. Group 1 came out shorter than in p21 (1.370 ns
against 1.572 ns), with ``sg13g2_inv_4`` leaves.

=================================  =========  =========  =========  =========  =========  =========  ==========  ==========
Figure                             g0 p21     g0 ar1     g1 p21     g1 ar1     g2 p21     g2 ar1     fabric p21  fabric ar1
=================================  =========  =========  =========  =========  =========  =========  ==========  ==========
Balance buffers                    5          4          3          8          1          1          0           0
Tree root arrival, ns              1.128      1.089      0.912      1.491      0.768      0.781      0.412       0.389
Levels below the root              8          10         9          8 to 9     9          10 to 11   4           5
Tree cells                         933        981        945        1042       948        930        22          25
Root to mean sink, ns              1.325      1.825      1.572      1.370      1.677      2.104      0.669       0.722
Leaves                             769        766        772        853        746        743        16          17
Main leaf cell                     inv_4 675  buf_4 688  inv_4 698  inv_4 789  inv_4 654  buf_4 659  buf_8 12    buf_16 12
Deepest level delay, mean, ns      0.085      0.182      0.085      0.080      0.083      0.181      0.135       0.127
Sinks per leaf, mean               7.83       7.86       7.81       7.06       7.90       7.93       7.38        6.94
Leaf half-perimeter, mean/max, um  70/525     72/526     72/572     66/446     73/429     72/351     81/187      63/98
Sink diameter, mean/max, um        60/525     61/526     63/531     56/353     63/402     61/339     75/185      58/88
Insertion, mean, ns                2.453      2.914      2.484      2.861      2.445      2.885      1.081       1.111
Insertion, max, ns                 2.577      2.985      2.632      2.973      2.549      3.067      1.096       1.119
=================================  =========  =========  =========  =========  =========  =========  ==========  ==========

The group balance then brings every group to the latest one. The tree stage
of ar1 put three buffers on group 0 and eight on group 1 to meet group 2 on
estimated wires, and the routed repair gave group 2 its root buffer and
group 0 one more (``cts.log`` and ``eco.log`` of ar1)::

   Group latency at the flops (slow, estimated): g0 2.643 ns g1 2.140 ns g2 2.919 ns
   ...
   Root g0: 3 balance buffers
   ...
   Group latency at the flops (slow, estimated): g0 2.914 ns g1 2.933 ns g2 2.919 ns
   Root g1: 8 balance buffers
   Root g2: 0 balance buffers
   ...
   Group latency at the flops (slow, extracted): g0 2.804 ns g1 2.859 ns g2 2.786 ns
   Root buffers: one more balance buffer on g2
   ...
   Group latency at the flops (slow, extracted): g0 2.804 ns g1 2.859 ns g2 2.884 ns
   Clock balance round 1: one more balance buffer on g0
   ...
   Group latency at the flops (slow, extracted): g0 2.913 ns g1 2.859 ns g2 2.884 ns

So the latest group mean went from 2.484 ns (p21, group 1) to 2.914 ns (ar1,
group 0), 0.430 ns later, and the latest sink from 2.632 ns to 3.067 ns.
About 0.06 ns of it lies before the root muxes, on the port buffer's longer
net, and the rest in the deeper trees of groups 0 and 2, to which the balance
buffers then delay group 1. Group 2 also spreads wider (0.312 ns against
0.180 ns), and the clock pins of its two lane SRAMs, at depth 11, are the
latest SRAM pins of the block::

   Insertion at 5888 flop and SRAM clock pins: mean 2.885 ns, min 2.755 ns, max 3.067 ns, spread 0.312 ns
   Leaves: 743, sg13g2_buf_2 3, sg13g2_buf_4 659, sg13g2_buf_8 75, sg13g2_buf_16 6
   Leaf level: 10: 422, 11: 321
   gen_lane[5].u_lane.u_sram.u_macro/A_CLK      g2        11 clkbuf_leaf_469__001036_       sg13g2_buf_2        4      3.018        64      2.927   -0.091
   gen_lane[4].u_lane.u_sram.u_macro/A_CLK      g2        11 clkbuf_leaf_502__001036_       sg13g2_buf_2        4      2.987        64      2.918   -0.069

In ar1 the SRAM clock pins lie from 0.091 ns after to 0.038 ns before their
read registers, against 0.052 ns after to 0.023 ns before in p21.

Levels of group 0:

=====  =========  ===================  ===========  ============  =========  ====================  ===========  ============
Level  p21 cells  p21 kinds            p21 wire um  p21 delay ns  ar1 cells  ar1 kinds             ar1 wire um  ar1 delay ns
=====  =========  ===================  ===========  ============  =========  ====================  ===========  ============
1      1          buf_16 1             682          0.126/0.126   1          buf_8 1               676          0.159/0.159
2      1          buf_16 1             1466         0.201/0.201   1          buf_8 1               802          0.264/0.264
3      3          buf_16 2, buf_8 1    505          0.200/0.206   3          inv_1 1, inv_8 1      636          0.153/0.195
4      4          buf_16 4             1086         0.180/0.209   4          buf_2 2, buf_4 1      172          0.214/0.234
5      16         inv_4 7, inv_2 5     319          0.139/0.165   5          buf_8 3, buf_4 1      522          0.173/0.210
6      19         buf_16 19            945          0.210/0.223   6          buf_1 2, buf_16 2     498          0.187/0.216
7      120        buf_16 113, buf_8 5  275          0.190/0.287   10         buf_16 7, buf_8 2     801          0.203/0.238
8      769        inv_4 675, inv_8 63  96           0.085/0.108   31         buf_16 28, buf_8 3    591          0.209/0.247
9                                                                 154        inv_8 110, inv_16 24  180          0.086/0.140
10                                                                766        buf_4 688, buf_8 52   98           0.182/0.208
=====  =========  ===================  ===========  ============  =========  ====================  ===========  ============

Levels of group 1:

=====  =========  ===================  ===========  ============  =========  ====================  ===========  ============
Level  p21 cells  p21 kinds            p21 wire um  p21 delay ns  ar1 cells  ar1 kinds             ar1 wire um  ar1 delay ns
=====  =========  ===================  ===========  ============  =========  ====================  ===========  ============
1      1          buf_8 1              342          0.130/0.130   1          buf_8 1               182          0.120/0.120
2      1          buf_16 1             1952         0.197/0.197   1          buf_16 1              1349         0.170/0.170
3      4          buf_4 3, buf_16 1    38           0.251/0.262   2          buf_16 2              982          0.217/0.224
4      5          inv_8 2, inv_1 1     904          0.113/0.182   6          buf_16 4, buf_8 1     402          0.173/0.188
5      5          buf_16 2, buf_1 1    418          0.243/0.325   8          inv_8 2, inv_16 2     354          0.099/0.240
6      7          buf_16 7             1267         0.201/0.211   13         buf_16 7, buf_4 3     629          0.186/0.252
7      30         buf_16 25, buf_1 2   495          0.207/0.269   38         buf_16 36, buf_2 1    443          0.189/0.231
8      120        buf_16 118, buf_2 1  270          0.170/0.203   190        buf_16 117, inv_4 56  191          0.136/0.202
9      772        inv_4 698, inv_8 54  98           0.085/0.108   783        inv_4 733, inv_8 37   86           0.080/0.101
=====  =========  ===================  ===========  ============  =========  ====================  ===========  ============

Levels of group 2:

=====  =========  ===================  ===========  ============  =========  ===================  ===========  ============
Level  p21 cells  p21 kinds            p21 wire um  p21 delay ns  ar1 cells  ar1 kinds            ar1 wire um  ar1 delay ns
=====  =========  ===================  ===========  ============  =========  ===================  ===========  ============
1      1          buf_16 1             2152         0.255/0.255   1          buf_4 1              696          0.241/0.241
2      4          buf_16 3, buf_1 1    262          0.256/0.277   1          buf_8 1              1027         0.287/0.287
3      5          inv_16 2, inv_1 1    709          0.107/0.147   2          buf_16 2             1070         0.222/0.223
4      6          buf_16 3, buf_8 2    1222         0.230/0.259   4          buf_16 2, buf_4 1    288          0.175/0.205
5      16         buf_2 6, buf_1 5     52           0.181/0.229   4          buf_1 1, buf_4 1     605          0.158/0.201
6      17         buf_1 7, buf_4 5     165          0.185/0.209   6          buf_2 2, buf_1 1     111          0.176/0.198
7      23         buf_16 20, buf_8 2   695          0.207/0.233   7          buf_8 3, buf_16 3    540          0.167/0.207
8      130        buf_16 127, buf_8 2  232          0.177/0.213   16         buf_16 13, buf_8 2   698          0.202/0.230
9      746        inv_4 654, inv_8 74  98           0.083/0.107   85         buf_8 52, buf_16 33  300          0.167/0.244
10                                                                483        buf_4 398, buf_8 60  111          0.181/0.264
11                                                                321        buf_4 261, buf_8 56  102          0.181/0.209
=====  =========  ===================  ===========  ============  =========  ===================  ===========  ============

Stagger path
------------

The stagger path has the same 24 and 25 delay stages in both runs. Its
rising edge reaches group 1's root 16.5 ns and group 2's root 32.2 to 32.4 ns
after ``scan_clk``. The falling edge, at 25 ns, leaves group 2's shift mux
33.106 ns (p21) and 33.290 ns (ar1) after it, against the plan's ceiling of
35 ns (*Stagger step*).

===============================================  ==================  ==================
Pin or step (rising edge, arrival and delay)     p21                 ar1
===============================================  ==================  ==================
``port_buffer_264/X``                            0.351, 0.351 ns     0.280, 0.280 ns
``u_stagger_gate`` (``sg13g2_slgcp_1``)          0.834, 0.484 ns     1.215, 0.935 ns
``u_step1``, 24 stages, slowest stage            15.580, 14.746 ns,  15.852, 14.636 ns,
                                                 0.763 ns            0.872 ns
``u_shift_mux_g1``                               16.119, 0.539 ns    16.240, 0.388 ns
``u_step2``, 25 stages, slowest stage            30.719, 15.138 ns,  30.830, 14.979 ns,
                                                 0.731 ns            0.624 ns
``u_shift_mux_g2``                               31.629, 0.911 ns    31.847, 1.016 ns
Root mux g0, g1                                  0.704, 16.465 ns    0.843, 16.540 ns
Root mux g2, fabric                              32.171, 32.254 ns   32.440, 32.583 ns
===============================================  ==================  ==================

What a designed tree must fix
-----------------------------

The kit's fanout limit of 8 holds in the tree. At 8 sinks a leaf, the 6,018,
6,026 and 5,892 sinks of the core groups need 753, 754 and 737 leaves, above
them 93 to 95 cells, then 12, 2 and 1, so each group needs five levels below
its root (8 to the fourth is 4,096, under the sink count). The 118 sinks of
``hclk`` need three. The trees of p21 have 8 and 9 levels and those of ar1 8
to 11, although their leaves already hold 7.1 to 7.9 sinks on average. The
extra levels are upper levels that do not branch (mean fanout under 2), whose
nets run up to 1.8 mm and which take 0.10 to 0.26 ns a level. A designed tree
must therefore do the following:

* Branch at every level, at a fanout near 8, so that each group has the same
  five levels and the groups need few or no balance buffers. The core trees
  differ from root to mean sink by 0.352 ns in p21 (1.325 to 1.677 ns) and by
  0.734 ns in ar1 (1.370 to 2.104 ns), and took 9 and 13 balance buffers.
* End on inverters. The inverter leaf levels take 0.080 to 0.085 ns on
  average and the ``sg13g2_buf_4`` leaf levels 0.181 to 0.182 ns, so the leaf
  kind alone is worth about 0.1 ns at the slow corner.
* Cluster the sinks of a leaf over about 60 um. The mean sink diameter is
  56 to 63 um in both runs, but the widest leaves span 339 to 531 um.
* Shorten or repeat the net from the ``clk`` pin's buffer to the root muxes.
  It is 1.2 to 1.7 mm long behind one ``sg13g2_buf_8``, carries the slowest
  slew ahead of the tree roots (0.205 and 0.269 ns at the mux inputs) and puts
  the mux outputs at 0.59 to 0.65 ns before any tree begins.
* Keep each SRAM clock pin at the depth and in the region of its read
  registers. In p21 they lie within 0.052 ns of each other and in ar1 within
  0.091 ns, and in trial ar2 (``17_padded_reads_trial.rst``, *Clock trees*)
  holding the leaf cells alone parted them.

Bad input
---------

The script fails where it finds no tree. On the placed design of p21 the root
net of group 0 drives its flops directly::

   $ make clock-levels BUILD=<build folder of p21> LEVELS_DB=<build folder of p21>/place.odb LEVELS_OUT=build/levels-bad
   Reading the clock trees of <build folder of p21>/place.odb in func mode, log build/levels-bad/clock_levels_func.log
   ...
   Walking the tree of g0
   FAIL: level 1 of the tree of g0 is empty: root net _001035_ drives 6018 sinks directly
   make: *** [flow/checks.mk:76: clock-levels] Error 1

On the tree stage's database, which has a tree but no wires, it stops at the
first unrouted net (``FAIL: net clk has no routed wire``), and given the shift
mode's constraints in the functional session it finds no clock from a port
(``FAIL: timing gives no arrival from a clock port at the root mux of g0``).
``scripts/clock_levels_table.py`` fails on a report that failed or holds a
line it does not understand::

   FAIL: build/levels-bad/clock_levels_func.txt:1: the report failed: FAIL: level 1 of the tree of g0 is empty: root net _001035_ drives 6018 sinks directly

Not checked
-----------

The reading covers the slow corner only. The fast corner, trials ar2 and
ar3, and the trees in shift mode were not read. Wire lengths were compared
with the DEF on two nets only. The five-level tree is arithmetic from the sink
counts and the fanout limit, and no such tree was built or timed.
