One lane column at 62% utilization
==================================

Runs p13 and p14 started at 52.4% utilization against the 62% of the
specification, because the store column of four facing pairs with 70 um gaps
set the core height. Two macro plans that kept two lane columns in the 62% core
(p8 and c1) overflowed global route on thousands of gcell edges, in the narrow
north-south passages beside the strips (``05_full_utilization.rst``,
``09_pin_channels_and_outline.rst``). The runs below put the six lanes into one
column of six rows and stand the bank pairs back to back, which fits the 62%
core and leaves about 1,000 um of the core's width free of strips in every
row. Runs s1 to s5 start from the synthesized netlist of the frozen RTL and
end at global route after its repair, except s3, which was routed. Each is one
placement draw.

====  =================================================  ==========  ==========  ==========
Run   Plan                                               Global      Setup at    Router
                                                         route       global      violations
                                                         overflow    route
====  =================================================  ==========  ==========  ==========
s1    One column, strips 159 um from the west column,    3,787,      -0.74 ns    not routed
      east channel 80 um, 24 um gaps between pairs,      then 3,600
      the strip rows blocked 40 um east of the strips
s2    Strips 459 um from the west column, 40 um          1,210,      -0.02 ns    not routed
      channels blocked on both sides of each strip       then 1,404
s3    As s2, east channel 160 um                         314,        -0.18 ns    0
                                                         then 362
s4    As s3, each macro's pin edge 0.5 um inside a       734,        -0.37 ns    not routed
      gcell of global route                              then 1,088
s5    As s3, lane fences 200 um east of the strips in    2,464,      -0.06 ns    not routed
      place of 400 um                                    then 2,631
====  =================================================  ==========  ==========  ==========

In s1 2,546 of the 3,600 edges lay in the west column and in the strip rows
just east of it, where the gain unit's buses to the six rows and the lanes' own
wires to the gain unit meet. Metal1 alone had 2,441 edges over capacity, so
the cells there were packed too tight for their pins. Moving the strips 300 um
further east (s2) took that region from 2,546 edges to 113, and what was left
lay at the bank column: 691 edges in its 80 um east channel and 432 in the
column, on the banks' read data, the AHB unit's window and write data and the
result data. The east pins now stand beside the banks, since the pairs leave
no gaps for them, so their wires and the read data share that channel. A 160 um
channel (s3) left 362 edges, mostly where the middle pairs' pin channels open
east and west, one to three tracks over their adjusted capacity.

The router cleared s3 in two of its iterations (69,777 violations, then 48,
then 0), and the routed repair closed timing at the corners' capacitance::

    slow  setup worst slack 0.021 ns, hold worst slack 0.249 ns
    fast  setup worst slack 1.879 ns, hold worst slack 0.094 ns
    router_violations 0

In s3 the edges of the middle pairs lie in gcells that the banks' pin edges cut
in the middle (5.2 to 5.6 um of bank in a 7.2 um gcell for banks 1 to 4, 1.6
to 2.2 um for the others). Run s4 moved every macro so that its pin edge lies
0.5 um inside a gcell, and the count rose to 1,088 on a new placement draw,
with the middle pairs' channels still the worst. Run s5 ended the first
placement's lane fences 200 um east of the strips, so that the band by the
bank column stayed open for the sequencer, as review finding G2 asks. The
sequencer's registers stayed in the west column all the same (median at x =
688 um, against 526 um in s3), and the count rose to 2,631. Neither change was
kept.

Run p15 is a clean build of the flow with the plan of s3, and gives its
figures edge for edge. Two of the project's checks failed on it:

* The shift IR drop on VDD was 1.896% at the workload (2.369% at 1.25 times),
  at (2,216.88, 170.10) um, the south-west corner of the bank column. The tap
  rule takes the strap nearest the middle of each fifth of the core width, and
  in the 62% core the fourth and fifth of those straps stand over the bank
  column, whose end banks reach within 12 um of the north and south edges.
  Their straps meet no rail there, so the band west of the column and the east
  channel were fed only sideways.
* The crossing check found the first stage of the core reset synchronizer
  driving a repair buffer. The chain went on from that flop to a flop 1 mm
  away, and the repair buffered the scan wire at the first stage's output.

Run p16 takes a tap's strap only where it meets rows at its edge, clear of the
macros' halos, and stitches each synchronizer's second stage right behind its
first, so that the first stage's output drives the second stage's data and
scan pins alone.

The router cleared p16 (0 violations), but global route ended on 3,612 edges
over capacity, 4,509 track overflows of them on Metal1, and the routed repair
left the slow corner at -0.104 ns (total -0.31 ns) at the corners'
capacitance. The project's checks were not run on p16. Two more runs asked
which of the two changes moved the draw so far. Run h1 (p16's plan without the
lane fences of the first placement, on seven threads) ended global route on
765 edges at -0.59 ns. Run h2 (the plan of p15 with the new tap rule alone,
the old stitch order, eight threads) ended on 491 edges (468 before the
repair). The taps alone moved the count from 362 to 491, so the placement draw
at 62% reacts to any change of its inputs, and its outcomes range from 362 to
3,612 edges.

Outcome
-------

None of these plans was kept. The flow stays at the 52.4% outline of p14,
whose figures the README gives. This series is the third plan made for the
62% starting utilization, after the two-column plans of p8 and c1; each was
founded on a different cause of the congestion. The best figure it reached is
p15: 61.9% at the floorplan, 67.4% placed, routed with 0 router violations,
slow setup +0.021 ns and fast hold +0.094 ns at the corners' capacitance, but
362 gcell edges over capacity at global route, the shift IR drop on VDD over
its limit and a buffer behind a reset synchronizer's first stage. The fixes
for the last two (p16) gave a new placement draw that missed timing and
overflowed on 3,612 edges. The utilization stays listed in
``signoff/pending`` (``floorplan_utilization``) with these figures.

Review of the one-column plan
-----------------------------

The one-column plan was reviewed as the earlier floorplans were, by a reader
with the requirements and the plan, before p16. Its findings, and what
became of them, since the plan was not adopted:

* G1 (high): the pin rule closed the east edge beside the banks, whose back to
  back pairs leave 24 um gaps for 166 east pins. p15 and p16 opened that edge
  to pins, with their buffers in a 30 um strip at the core edge.
* G2 (medium): the first placement's lane fences reached over the band meant
  for the sequencer. Run s5 tried shorter fences and was not kept.
* G3 (medium): the tap rule put two of five taps over the bank column, where
  no rail meets them. p16 took the nearest strap that meets rows; its IR drop
  was not measured.
* G4 (medium): the block takes the whole 2% and the chip's drop to the taps
  comes on top. This holds for the adopted plan too, which states that the
  chip budgets its drop to the taps (``doc/plan.rst``, IR drop budget).
* G5, G6 (low): clock roots, clock pins and ``dm_*`` pin places were stated
  for the old die. Moot with the plan not adopted.
* G7 (low): the area bound used the site margin for the height too. With the
  row margin both bounds give the same 558 rows at 62%; the adopted outline is
  not set by the area bound.
* G8 (low): the plan gave no total cell count. The adopted plan states
  146,880 cells at synthesis (``doc/plan.rst``).

Rip-up at the 52.4% outline
---------------------------

Before the outline changed, run rr1 asked whether routing the nets again could
remove the last 2 edges of p14. From p14's clock tree it ran the global route
stage, then four rounds that disconnected and reconnected one pin of each
signal net named over an edge left over capacity (33 nets), which makes the
incremental route rip them up and route them again. Every round ended on the
same 2 edges, which the router reports as having free tracks::

    Round 1: 33 nets ripped up
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The script was a scratch copy of the global route stage and is not in the
flow.
