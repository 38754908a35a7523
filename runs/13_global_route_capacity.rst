Global route capacity
=====================

Run p14 ended global route on 2 gcell edges over capacity after the repair at
global route, where the wires of the lowest bank pair's channel turn north
along the store column, and the detailed router routed them clean. The
earlier runs moved the placement (``09_pin_channels_and_outline.rst``,
``12_one_lane_column.rst``); the runs below keep the placement, the clock tree
and the repair of p14 and change only what global route takes as each
layer's capacity.

Global route holds back a share of each layer's tracks for the detailed
router. The flow used one set for the placement estimate and the route: 0.9
on Metal1, 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The shares on Metal2
and Metal3 were taken to shorten detailed routing, which the ripped-up
estimate there makes slower when it is crowded; here detailed routing takes
about half a minute. The kit's open flow platform holds back 0.05 on its
routing layers. The router's own summary after the first route of p14 gave the
7 edges of that route as 1 on Metal1, 2 on Metal2 and 4 on TopMetal1, and it
reported those left after the repair as having free tracks::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Each run starts from the clock tree of p14 (commit ``fcae0e4``), pinned to
eight threads, and the routed ones go on through detailed routing and the
routed repair at the corners' capacitance.

=====  ===========================================  ==========  ==========  ===========  ==========
Run    Capacity held back, and routes after the      Edges       Edges       Slow setup   Router
       repair                                        first       after the   and fast     violations
                                                     route       repair      hold (C)
=====  ===========================================  ==========  ==========  ===========  ==========
p14    0.65 Metal2, 0.5 Metal3; incremental          7           2           +0.030 /     0
                                                                             +0.094
b      0.6 Metal2, 0.5 Metal3; incremental           n/a         2           -0.011 /     0
                                                                             +0.093
e      as p14, then a full route after the repair    7           15          +0.030 /     0
                                                                             +0.094
d      0.05 Metal2 to TopMetal1; incremental, then   0           0           +0.044 /     0
       a full route                                                          +0.093
g1     0.05 Metal2 to TopMetal1; incremental         0           0           +0.048 /     0
                                                                             +0.090
=====  ===========================================  ==========  ==========  ===========  ==========

Metal1 keeps 0.9 in every run, since the rails and the cells' pins take it.
A full route after the repair (e) spread the repair's wires no better than the
incremental one: 15 edges against 2. At 0.05 (d, g1) the first route and the
route after the repair end on none, the router's table gives 0 on every
layer, and detailed routing stays at 0 violations in the same time (33.5 s
against 32.2 s for p14 in g1). The flow takes g1's setting, without the full
route of d.

A fault in the count
--------------------

The router writes its congestion report only where edges stay over capacity.
The flow's count read the report file that the stage named, so a route that
ended clean in a folder that held a report from an earlier run counted that
report again. Trial a (0.05, routes as in g1) did so in a copy of p14's
folder, and gave p14's 2 edges with p14's coordinates; the router's own
table for its first route read 0. A clean build, as in continuous integration
and in p14, has no such file, so p14's figures stand. The stage now removes
the report before each route and takes the count from the router's final
table where there is no report; with neither it stops. The flow gate reads
the count that the stage writes, and fails on a report that lists no edge and
states no count (seen to fail on an empty report, and on a planted report of
3 edges through sign-off's ``faults`` item).

Run g1
------

A clean build of the flow at commit ``306fddb``. The placement, the tree and
the repair before global route are those of p14, edge for edge::

    Global route: 0 gcell edges over capacity, from the router's final table
    Global route: 0 gcell edges over capacity, from the router's final table
    router_violations 0
    slow  setup worst slack 0.048 ns, hold worst slack 0.230 ns
    fast  setup worst slack 1.949 ns, hold worst slack 0.090 ns

``flow_overflow`` leaves ``signoff/pending``.
