Pin channels, placement draws and the 62% outline
=================================================

Run p13 leaves 2 gcell edges over the adjusted capacity after global route, and
its outline starts at 52.4% utilization against the 62% of the specification.
The runs below tried to remove both. Each starts from the synthesized netlist
of p13 (frozen RTL, commit f6188cd), except d1 to f3 at the end, and ends at
global route after its repair, the stage at which the flow judges a
floorplan; none was routed in detail. Each floorplan was run with the
placement seeds 1, 2 and 3, since the count follows the draw
(``08_clock_skew_and_overflow.rst``). The flow's scripts and the RTL were
changed only in scratch copies; the committed flow is that of p13.

Where the overflow sits
-----------------------

In p13 and in the runs at its floorplan (q6 to q8, and b1 to b3 below, which
gave the same counts), the edges over capacity lie in three places:

* At the west mouth of a bank pair's pin channel, on the face of the bank
  column. A pair's channel is 120 um high and holds the pins of two banks:
  64 write data, 64 read data and the address, control, mask and BIST nets of
  each. The read data end on registers in the channel's bands, but the write
  data and the read registers' outputs, about 280 wires by the pin count,
  leave through the mouth, whose 17 gcell rows have about 20 horizontal
  tracks each after the adjustments. The mouth is near capacity, so a few
  cells or buffers packed against it tip it over. From the congestion report
  of run m2, at the bottom of pair 2's channel::

    violation type: Horizontal congestion
    	srcs: net:_026905_ net:_084765_ net:net10146 net:net10276 net:net1336 ...
    	comment: capacity:20 usage:23 congestion:3
    	bbox = (2620.8000, 820.8000) - (2628.0000, 828.0000) on Layer -

* In the corridor between the capture column and the lane array
  (x = 715 to 841 um), where the north-south wires of the west column pass
  the capture banks, and at its ends where the middle row's strip overlaps the
  upper capture bank by 25 um.
* Along the die edge west of the capture banks, where in poor draws the wires
  of the demodulator port (``dm_valid``, ``dm_first``, ``dm_sid``) and their
  buffers run south around the lower capture bank (run r3, x = 0 to 14 um).

Runs at 52.4%
-------------

Gcell edges over capacity after the repair at global route, for placement
seeds 1, 2 and 3:

==============================================================  ====  ====  =====  ========
Floorplan and placement                                         1     2     3      Runs
==============================================================  ====  ====  =====  ========
p13: channels 120 um, pair gaps 70 um, density 0.50             2     10    145    q6 to q8
Routability target 0.9 in place of 1.0                          2     10    145    b1 to b3
Placer density 0.45 (raised by the placer to 0.46 to 0.49)      50    42    21     a1 to a3
Partial blockages of 25% over 80 um before each channel mouth   9     78    59     m1 to m3
Store channels 140 um, pair gaps 50 um                          217   8     22     g1 to g3
p13 with routability-driven placement                           11    11    192    r1 to r3
Store channels 140 um, gaps 50 um, routability-driven (RD)      207   4     5      k1 to k3
As k, and capture channel 140 um centred between strips (RD)    44    1     8      w1 to w3
As w, without routability-driven placement                      162   1     41     v1 to v3
As w, west corridor 187 um and lane channel 80 um (RD)          27    13    1,403  y1 to y3
As y, without routability-driven placement                      21    3     2,648  z1 to z3
As w, corridor beside the capture banks kept free of cells      14    4     11     t1 to t3
As t, west corridor 187 um and lane channel 80 um               2     35    208    u1 to u3
As t, face strip 30 um                                          188   7     3      x1 to x3
As t, face strip 35 um beside the top and bottom pairs          13    2     3      e1 to e3
==============================================================  ====  ====  =====  ========

What they show:

* The routability target changed no count: b1 to b3 repeat q6 to q8 edge for
  edge, so the placer's own look at the routes never came into play.
* Partial blockages emptied the mouths (400 cells in the 80 um before them in
  b1, none in m1), but the cells moved next to them and the counts rose on two
  seeds of three.
* Wider store channels lowered the count east of x = 2,450 um on the poor
  draw (88 edges on seed 3 with p13's floorplan, 2 to 20 with them) but not on
  seed 1 (2 edges, then 12 to 18), and most of the edges left then lay in the
  west, at the capture column. A capture channel of 140 um, with the capture
  pair centred in the free height between the bottom and middle strips, took
  the die edge west of the capture banks from 46 and 67 edges (k1, g1) to 0 to
  9 (w1 to w3, v1 to v3).
* A wider west corridor drew more cells into it, and on seed 3 the placement
  spread overflow over the whole west half (2,648 edges, and 1,403 with
  routability-driven placement).

* Keeping the corridor between the capture banks and the array free of
  cells (t1 to t3) gave the first floorplan with no poor draw (14, 4 and 11
  edges), and a face strip widened to 35 um beside the outer pairs, where
  all of a pair's wires turn one way, lowered that to 13, 2 and 3 (e1 to e3).

No floorplan removed the overflow for all three seeds, and none beat p13's
for the seed the flow uses. The lowest mean (e1 to e3, 6 edges against 52 for
p13's floorplan) has 13 edges on seed 1, against 2 for p13. The flow keeps the
floorplan of p13 and its default seed; ``flow_overflow`` stays open in
``signoff/pending``. Choosing a seed by its count was not done, since the next
netlist would draw again.

What is left in e1 lies along the face of the bank column, 10 to 40 um west
of the face strip, on the read data of banks 2 to 6
(``u_store.gen_macro[N].u_sram.read_data``). All 512 read data bits leave
their channels west and run along the face to one 8 to 1 multiplexer
(``rtl/peq_store.sv``, ``read_word``), which the placer puts near the middle of
the column, so the face carries up to 256 of them at mid-height besides the
write data and the store's other wires. The placement also shows where the
space went: in p13 the sequencer's registers lie mostly in the north half of
the west column (median at x = 571 um, y = 1,773 um; u_gain's at x = 374 um,
y = 556 um), not beside the bank column where the architecture puts it, since
the 200 um west of the bank column holds the store's own logic. Its wires to
the store and the result pins cross the array. A read multiplexer split by
pair in the channels, or room for the sequencer by the bank column, would
change the RTL or the outline.

The first was tried in a scratch copy of the RTL: ``read_word`` chose within
each pair by the bank select's low bit and then among the pairs, which is the
same function (146,910 cells against 146,880). The bench passed on it
(``signoff run --only lock,design,bench``), but global route did not improve:
81, 2 and 36 edges with p13's floorplan (d1 to d3) and 5, 4 and 7 with that of
e1 to e3 (f1 to f3). In f1 the read data of pairs 2 and 3 still meet in pair
2's channel, whose register bands now hold the store's output registers
(``store_window_data``), so the flat synthesis and the placer did not keep the
pair selection beside each pair. The RTL change was not kept, and the RTL
stays frozen at commit 54413ff.

The runs with pair gaps of 50 um stopped at first in the power grid
(``PDN-0008``, a row under a bank's halo): the core clock roots, placed on the
row one halo above mid-height before the rows were cut, kept that row whole
under the lower bank of pair 1. In the scratch copies the roots were placed
after the rows were cut, which gives them the same place.

Router rounds and local clearing
--------------------------------

Two more runs at p13's floorplan, on its clock tree (``cts.odb`` of p13), asked
whether the router or the placement around the last edges leaves them.

Run i1 gave both global routes of the stage an explicit limit of 100 rounds,
which also turns the router's early end off. Both stopped where they stop in
p13, after 12 rounds at 7 edges and after the repair at 2, each time on the
router's note that the edges left still have free tracks::

  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

A full route of the repaired design of p13 in place of the incremental one
ended at 24 edges.

Runs n1 to n3 added a clearing step after the repair: cells were kept off a box
one gcell wider than each edge left over capacity for one detailed placement,
the nets of the moved cells were routed again and the boxes lifted, in up to
three rounds. It made every draw worse:

======  ====  ==================  ==================
Run     Seed  After the repair    After the rounds
======  ====  ==================  ==================
n1      1     2                   4, 3, 4
n2      2     10                  16, 20, 37
n3      3     145                 181, 243, 188
======  ====  ==================  ==================

The edges are made by wires, not by the cells beside them. In n1 the four
edges left lie in the gcells at the south-west corner of bank 6, at x = 2,606
to 2,628 um and y = 360 to 381 um, where the wires of the lowest pair's channel
turn north along the face, and the gcell column that holds 3.84 um of the
macro has a capacity of 9. The incremental route moves only the nets of the
moved cells. Neither change was kept.

Run l1 moved the bank column 3.36 um east (the east edge channel 76.63 um in
place of 80 um), so that the banks' west edges lie on a gcell boundary at
x = 2,628.0 um and the column beside the face keeps its full capacity. On the
flow's seed the first global route left 304 edges, 235 of them in the west
corridor by the upper capture bank (x = 500 to 1,000 um, y = 1,250 to
1,500 um), and 637 were left after the repair. The small shift in the east drew
a poor placement in the west, as the seeds do. It was not kept.

62% starting utilization
------------------------

Run c1 repeated the attempt of p8 (``05_full_utilization.rst``) with a
different macro plan. The core is sized by the cell area alone (3,191.52 x
2,109.24 um, 61.9%); the pairs stand back to back with 120 um pin channels and
gaps of 23 um, the lane channel is 60 um, the array 58 um from the capture
column and 100 um from the bank column, the east edge channel 60 um, and the
result and AHB pins move to the north and south edges over the gap west of the
bank column, since the east edge has no gaps left for them.

=====================  ===================  ===================
                       p8                   c1
=====================  ===================  ===================
Die (um)               3,232 x 2,155        3,231.90 x 2,154.60
Floorplan utilization  61.9%                61.9%
Placed utilization     67%                  67%
Tree setup / hold      +0.01 / +0.10 ns     +0.03 / +0.10 ns
Global route overflow  3,303, then 5,354    1,128, then 2,279
Global route setup     -0.34 ns             -0.83 ns
=====================  ===================  ===================

The overflow lay along the middle and bottom strip rows, where the 60 um lane
channel and the 58 um west gap are the only north-south passages past the
strips, and at the bank column, whose pairs now have no gaps between them for
the wires from one channel to the next. At 6 lanes the macro plan of the
architecture (four facing pairs of 784 x 191 um banks in the east column, the
capture banks across the west column, the strips across the array) needs
2,291 um of core height and 3,416 um of width with the channels that route,
against 2,109 x 3,192 um at 62%. The 62% outline stays open in
``signoff/pending`` (``floorplan_utilization``).
