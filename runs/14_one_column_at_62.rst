One lane column at 62%, second pass
===================================

The one-column plan of ``12_one_lane_column.rst`` fitted the 62% core and
routed clean (run p15), but left 362 gcell edges over capacity, a shift IR
drop of 1.896% on VDD and a repair buffer behind a reset synchronizer's first
stage, and was not kept. Since then global route keeps 0.05 of the capacity
above Metal1 in place of 0.65 on Metal2 and 0.5 on Metal3
(``13_global_route_capacity.rst``). The runs below build that plan again on
the frozen RTL with the new capacity, and mend the two checks that failed.
Each is a clean build of the flow through the routed repair on eight threads,
followed by the project's checks (``make checks``).

The plan
--------

* Die 3,231.90 x 2,154.60 um, core 3,191.52 x 2,109.24 um (558 rows), 61.9%
  at the floorplan: the core is sized by the cell and macro area; neither the
  macro plan's width (3,111.80 um) nor the store column's height binds.
* Six lanes in one column of six rows, each strip along its tile's north edge,
  498.9 um from the west column; tiles 351.5 um high. Strip rows are kept
  free of cells for 40 um on each side of the strip only, so each row's logic
  has about 1,000 um of width beside its strip.
* The first placement fences each lane's logic below its strip, from 480 um
  west to 250 um east of it. Fences of 70 and 400 um, and of 150 and 450 um,
  held 109% and 101% of the lane's cells (``GPL-0301``); these give 79 to 83%.
* Eight banks in facing pairs around 120 um pin channels, the pairs back to
  back 24 um apart, the column 160 um from the east core edge. The east pins
  stand beside the banks across that channel, with their buffers in a 30 um
  strip at the core edge.
* Each synchronizer's second stage is stitched right behind its first, so the
  first stage's output drives only the second stage's data and scan pins.

Runs
----

Slack is at the corners' scaled capacitance after the routed repair. IR drop
is the shift workload at the workload itself, against 1.6%.

=====  ======================================  =========  ==========  ========  ==============  ===========
Run    Change                                  Edges      Slow setup  Router    Shift IR drop   clk skew,
                                               first,     / fast      viol.     VDD / VSS       slow
                                               after      hold (ns)
                                               repair
=====  ======================================  =========  ==========  ========  ==============  ===========
o2     taps only on straps clear of macros     1, 1       +0.045 /    0         2.024% /        0.480 ns
       at the edge (p16's rule)                           +0.086                2.114% (FAIL)
o3     taps on the straps nearest the fifths   0, 4       +0.059 /    0         1.758% /        0.462 ns
       of the core width, as in p14                       +0.094                1.732% (FAIL)
o5     as o3, Metal5 straps 4.5 um, not 3      0, 0       +0.069 /    0         1.738% /        0.488 ns
                                                          +0.084                1.717% (FAIL)
o4     as o3, TopMetal1 straps 12 um, not 8    0, 0       +0.050 /    0         1.360% /        0.487 ns
                                                          +0.096                1.332% (pass)
=====  ======================================  =========  ==========  ========  ==============  ===========

What they show:

* p16's tap rule keeps taps off the straps that cross a macro at the edge. In
  the one-column plan the top strip and the bank column reach the north edge,
  so three of the north taps crowded together at x = 1,952, 2,232 and 3,072 um,
  and the worst drop lay in the 960 um between the taps at 992 and 1,952 um
  (o2, at (1,527, 1,546) um). A strap that crosses a macro at the edge still
  feeds the rows below it, and the taps at the fifths (o3) took the drop to
  1.758%, at the south-west of the west column (130, 472 um).
* The drop is mostly along the straps from the taps: its mean was 14.5 mV of
  the worst 21.1 mV in o3. Wider Metal5 straps, which spread the supply east
  and west, moved the worst by 0.02 points (o5); wider TopMetal1 straps, which
  carry it from the taps, by 0.4 (o4). TopMetal1 then takes 60% of its tracks
  for the grid; signals use it for about 1% of their length.
* All four routed with 0 router violations and met setup and hold. Global
  route after the repair left 1, 4, 0 and 0 edges.
* The synchronizer pairing gave every crossing a direct stage-to-stage
  connection in all four (``PASS: 4 synchronizer bits connect their stages
  directly``).
* The skew over ``clk`` at the slow corner is 0.46 to 0.49 ns against the 0.5
  ns limit, against 0.241 ns in p14. The three group trees are each held to
  0.15 ns, and the balance between them leaves up to about 0.3 ns more in the
  one-column plan.

Run o4's plan is the flow's from commit ``edbd11c`` on, and run p17 is its
clean build, equal to o4 in every figure above; its project checks
(``make checks``) and netlist simulations (reset, BIST and scan shift) pass.

Sign-off of p17 and the routed repair's margin
----------------------------------------------

``signoff run`` in full on p17 (commit ``edbd11c``) passed 28 items and
failed two: ``record``, whose figures of p14 (die, core, wire length,
excepted endpoints) the new outline changes, and ``slack``, on one path in
the functional and BIST modes at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.01696 ns (at least 0), u_mbist.pattern_q$_DFF_P_/Q
      to gen_lane[5].u_lane.u_sram.u_macro/A_BIST_DIN[0]; 6 of 38548 endpoints miss, by 0.09755 ns in all

The flow's routed repair had met that path by 0.050 ns at the same scaled
capacitance. The path runs from the BIST pattern register in the west column
through a chain of ``sg13g2_inv_1`` cells that drive 145 to 200 fF of wire
each, with slews of 1.1 to 1.3 ns, to the bottom lane's SRAM; on such stages
the flow's delay calculation and sign-off's part by about 0.07 ns. Two
repairs were tried on p17's routed design, each a clean rebuild of the routed
repair stage:

=====  ==============================================  ===========  ==========
Run    Routed repair at the corners' capacitance        Slow setup   Router
                                                        (flow, C)    violations
=====  ==============================================  ===========  ==========
o6     a slew limit of 0.8 ns (a tenth of the period)  not reached  168 left
       before the timing repair
o7     a setup margin of 0.15 ns in place of 0.05      +0.136 ns    0
=====  ==============================================  ===========  ==========

The slew limit reworked 840 nets, the router ended with 168 violations over
the lane 2 SRAM, and extraction stopped on 28 shorts (``RCX-0577``); it was
not kept. The wider margin resized the slow stages and is the flow's from
commit ``21d763c`` on. Run p18 is the clean build at that commit, equal to
o7.

Sign-off of p18
---------------

``signoff run --record`` in full on p18 (commit ``21d763c``, 42 minutes)
ended in SIGNOFF FAIL: 28 checks passed, DRC and LVS among them, the two
goals were open, and ``electrical`` failed on one net at the slow corner in
every mode. ``slack`` passed all 84 items, but the worst setup slack at the
slow corner is +0.0004 ns, on the same BIST data path as in p17, which the
flow's routed repair reads at +0.136 ns: the gap between the two on that path
is about 0.135 ns, not the 0.067 ns that p17 showed. The electrical miss::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst _174763_/A1 2.578 ns (at most 2.507),
      _154243_/Y 2.573 ns (at most 2.507)

The driver is an ``sg13g2_a22oi_1`` at (439.7, 1,043.3) um in the capture
channel, and its one load an ``sg13g2_o21ai_1`` at (420.5, 790.0) um below the
lower capture SRAM, so the wire runs about 250 um round or over the macro.
The flow's own timing of the routed design, with the slow corner's scaled
extraction, reads 2.547 ns on that pin and 198 fF on the net, over the flow's
1.8 ns limit, yet its repairs leave the net as it is. Run o8 added a repair
of slews and loads after the corner repair: it buffered 23 nets and resized
68 cells, left two SRAM data pins at 0.62 ns against 0.60 ns, and took the
slow corner to -0.249 ns, since no timing repair followed it. Run o9 set a
1.2 ns limit and repaired slews before the corner's timing repair: it mended
129 nets (116 cells resized, 15 buffers) with 0 router violations and +0.122
ns at the slow corner, but left this net unchanged. Neither was kept, the
cause is not found, and the miss stands in ``signoff/pending``.

The review of the one-column plan
---------------------------------

``12_one_lane_column.rst`` lists the findings G1 to G8 of the review made
before p16. For the adopted plan:

* G1 (high), east pins beside the banks: taken; the pins stand beside the
  banks across the 160 um channel, their buffers in a 30 um strip.
* G2 (medium), lane fences over the sequencer's band: the fences end 250 um
  east of the strips, 75 um short of the column's face strip. The fences hold
  only for the first placement; the sequencer's place was not measured.
* G3 (medium), taps over the bank column: the tap rule of p16 was run (o2) and
  raised the drop; the taps stay at the fifths, and the 12 um straps meet the
  limit with them.
* G4 (medium), the block takes the whole drop budget: holds as before; the
  chip budgets its drop to the taps (``doc/plan.rst``, IR drop budget).
* G5, G6 (low), clock roots, clock pins and ``dm_*`` pins stated for the old
  die: ``doc/plan.rst`` now gives them for p17.
* G7, G8 (low): as in ``12_one_lane_column.rst``; the adopted outline is set
  by the area bound, and ``doc/plan.rst`` gives the cell count.
