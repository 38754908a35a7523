Runs
====

Each row is a run of the layout flow at full size. Slack is the worst at the
slow corner (setup) and at the fast corner (hold) in functional mode, with the
parasitics of the last stage reached. Area counts cells and macros.

=====  ===================  ===========  ========  ========  ==========  ================  ===========  ===========================
Run    Stage reached        WNS (ns)     TNS (ns)  Hold      Overflow    Router DRC        Area (mm2)   Record
=====  ===================  ===========  ========  ========  ==========  ================  ===========  ===========================
LC     synthesis            -1.23        -1,173    n/a       n/a         n/a               2.087 cells  ``01_lane_count.rst``
p1     placement            -0.852       -3.52     -0.644    not routed  not routed        4.523        ``02_three_lane_columns.rst``
p2     global route         -0.19 (CTS)  n/a       +0.10     344 edges   not routed        4.583        ``03_two_lane_columns.rst``
p3     global route         +0.05 (CTS)  n/a       +0.10     138 edges   not routed        4.596        ``03_two_lane_columns.rst``
p4     detailed route       -0.288       -0.68     +0.085    15 edges    0                 4.625        ``03_two_lane_columns.rst``
p5     routed repair        +0.068       0         +0.080    15 edges    0                 4.625        ``04_routed_repair.rst``
p7     routed repair        +0.231       0         +0.066    13 edges    0                 4.615        ``04_routed_repair.rst``
p8     global route         -0.34        n/a       +0.09     5,354       not routed        4.625        ``05_full_utilization.rst``
p9     routed repair        +0.137       0         +0.067    24 edges    0                 4.605        ``06_clock_balance.rst``
p10    routed repair        +0.244       0         +0.072    38 edges    0                 4.611        ``06_clock_balance.rst``
p11    routed repair        +0.099       0         +0.072    10 edges    0                 4.593        ``07_first_signoff.rst``
p12    routed repair        +0.059       0         +0.060    18 edges    0                 4.613        ``07_first_signoff.rst``
q1     routed repair        -0.003       -0.00     +0.052    12 edges    0                 4.590        ``08_clock_skew_and_overflow.rst``
q2     routed repair        +0.077       0         +0.060    24 edges    0                 4.597        ``08_clock_skew_and_overflow.rst``
q3     routed repair        +0.122       0         +0.070    9 edges     0                 4.599        ``08_clock_skew_and_overflow.rst``
q4     global route         +0.10        0         +0.10     144 edges   not routed        4.626        ``08_clock_skew_and_overflow.rst``
q5     global route         -0.23        -3.00     +0.10     217 edges   not routed        4.646        ``08_clock_skew_and_overflow.rst``
q6     routed repair        +0.053       0         +0.055    2 edges     0                 4.635        ``08_clock_skew_and_overflow.rst``
q7     global route         -0.24        -0.53     +0.10     10 edges    not routed        4.637        ``08_clock_skew_and_overflow.rst``
q8     global route         +0.07        0         +0.10     145 edges   not routed        4.645        ``08_clock_skew_and_overflow.rst``
q9     global route         -0.08        -0.50     +0.10     109 edges   not routed        4.644        ``08_clock_skew_and_overflow.rst``
q10    global route         +0.06        0         +0.10     16 edges    not routed        4.629        ``08_clock_skew_and_overflow.rst``
q11    global route         +0.03        0         +0.10     133 edges   not routed        4.634        ``08_clock_skew_and_overflow.rst``
p13    routed repair        +0.053       0         +0.055    2 edges     0                 4.635        ``08_clock_skew_and_overflow.rst``
=====  ===================  ===========  ========  ========  ==========  ================  ===========  ===========================

Synthesis slack (run LC) is by ideal clocks and fan-out wire estimates before
any repair. Hold of p1 is before the tree and its hold repair.
