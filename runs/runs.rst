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
eb     routed repair        +0.07        0         +0.05     2 edges     0                 4.635        ``11_kit_liberty_and_corner_repair.rst``
ec     routed repair        +0.07        0         +0.05     2 edges     0                 4.635        ``11_kit_liberty_and_corner_repair.rst``
eh     routed repair        +0.07        0         +0.05     2 edges     0                 4.635        ``11_kit_liberty_and_corner_repair.rst``
et     routed repair        +0.07        0         +0.05     2 edges     0                 4.635        ``11_kit_liberty_and_corner_repair.rst``
o1     routed repair        -0.13 (C)    -1.39     +0.04 C   6 edges     0                 4.639        ``11_kit_liberty_and_corner_repair.rst``
o2     routed repair        -0.16 (C)    -0.95     +0.03 C   14 edges    0                 4.623        ``11_kit_liberty_and_corner_repair.rst``
j1     global route         -0.44        n/a       +0.10     60 edges    not routed        4.626        ``11_kit_liberty_and_corner_repair.rst``
p14    routed repair        +0.030 (C)   0         +0.094 C  2 edges     0                 4.637        ``11_kit_liberty_and_corner_repair.rst``
b1     global route         -0.09        -0.18     +0.10     2 edges     not routed        4.634        ``09_pin_channels_and_outline.rst``
b2     global route         -0.24        -0.53     +0.10     10 edges    not routed        4.637        ``09_pin_channels_and_outline.rst``
b3     global route         +0.07        0         +0.10     145 edges   not routed        4.645        ``09_pin_channels_and_outline.rst``
a1     global route         -0.10        -0.89     +0.10     50 edges    not routed        4.619        ``09_pin_channels_and_outline.rst``
a2     global route         +0.03        0         +0.10     42 edges    not routed        4.641        ``09_pin_channels_and_outline.rst``
a3     global route         -0.22        -7.39     +0.10     21 edges    not routed        4.640        ``09_pin_channels_and_outline.rst``
m1     global route         +0.04        0         +0.10     9 edges     not routed        4.628        ``09_pin_channels_and_outline.rst``
m2     global route         -0.12        -0.33     +0.10     78 edges    not routed        4.627        ``09_pin_channels_and_outline.rst``
m3     global route         0            0         +0.10     59 edges    not routed        4.636        ``09_pin_channels_and_outline.rst``
g1     global route         -0.29        -3.62     +0.10     217 edges   not routed        4.645        ``09_pin_channels_and_outline.rst``
g2     global route         +0.09        0         +0.10     8 edges     not routed        4.618        ``09_pin_channels_and_outline.rst``
g3     global route         +0.04        0         +0.10     22 edges    not routed        4.646        ``09_pin_channels_and_outline.rst``
r1     global route         -0.07        -0.50     +0.10     11 edges    not routed        4.607        ``09_pin_channels_and_outline.rst``
r2     global route         +0.08        0         +0.10     11 edges    not routed        4.644        ``09_pin_channels_and_outline.rst``
r3     global route         -0.15        -3.84     +0.10     192 edges   not routed        4.633        ``09_pin_channels_and_outline.rst``
k1     global route         -0.03        -0.03     +0.10     207 edges   not routed        4.631        ``09_pin_channels_and_outline.rst``
k2     global route         -0.11        -1.45     +0.10     4 edges     not routed        4.613        ``09_pin_channels_and_outline.rst``
k3     global route         +0.11        0         +0.10     5 edges     not routed        4.645        ``09_pin_channels_and_outline.rst``
w1     global route         +0.09        0         +0.10     44 edges    not routed        4.627        ``09_pin_channels_and_outline.rst``
w2     global route         +0.01        0         +0.08     1 edge      not routed        4.639        ``09_pin_channels_and_outline.rst``
w3     global route         +0.21        0         +0.10     8 edges     not routed        4.623        ``09_pin_channels_and_outline.rst``
v1     global route         -0.20        -0.20     +0.10     162 edges   not routed        4.619        ``09_pin_channels_and_outline.rst``
v2     global route         +0.19        0         +0.10     1 edge      not routed        4.634        ``09_pin_channels_and_outline.rst``
v3     global route         -0.21        -0.21     +0.10     41 edges    not routed        4.625        ``09_pin_channels_and_outline.rst``
y1     global route         -0.04        -0.45     +0.10     27 edges    not routed        4.671        ``09_pin_channels_and_outline.rst``
y2     global route         -0.04        -0.04     +0.10     13 edges    not routed        4.635        ``09_pin_channels_and_outline.rst``
y3     global route         -0.92        -25.27    +0.10     1,403       not routed        4.646        ``09_pin_channels_and_outline.rst``
z1     global route         -0.05        -0.14     +0.10     21 edges    not routed        4.641        ``09_pin_channels_and_outline.rst``
z2     global route         +0.12        0         +0.10     3 edges     not routed        4.638        ``09_pin_channels_and_outline.rst``
z3     global route         -0.23        -2.27     +0.01     2,648       not routed        4.641        ``09_pin_channels_and_outline.rst``
t1     global route         -0.01        -0.03     +0.10     14 edges    not routed        4.618        ``09_pin_channels_and_outline.rst``
t2     global route         -0.21        -0.58     +0.10     4 edges     not routed        4.641        ``09_pin_channels_and_outline.rst``
t3     global route         +0.08        0         +0.10     11 edges    not routed        4.632        ``09_pin_channels_and_outline.rst``
u1     global route         +0.02        0         +0.10     2 edges     not routed        4.634        ``09_pin_channels_and_outline.rst``
u2     global route         -0.11        -0.77     +0.10     35 edges    not routed        4.634        ``09_pin_channels_and_outline.rst``
u3     global route         -0.60        -6.72     +0.10     208 edges   not routed        4.694        ``09_pin_channels_and_outline.rst``
x1     global route         +0.02        0         +0.10     188 edges   not routed        4.648        ``09_pin_channels_and_outline.rst``
x2     global route         +0.11        0         +0.10     7 edges     not routed        4.635        ``09_pin_channels_and_outline.rst``
x3     global route         -0.19        -2.68     +0.10     3 edges     not routed        4.651        ``09_pin_channels_and_outline.rst``
e1     global route         -0.10        -0.10     +0.10     13 edges    not routed        4.645        ``09_pin_channels_and_outline.rst``
e2     global route         +0.02        0         +0.10     2 edges     not routed        4.640        ``09_pin_channels_and_outline.rst``
e3     global route         +0.13        0         +0.10     3 edges     not routed        4.622        ``09_pin_channels_and_outline.rst``
d1     global route         -0.01        -0.01     +0.10     81 edges    not routed        4.625        ``09_pin_channels_and_outline.rst``
d2     global route         -0.16        -2.01     +0.10     2 edges     not routed        4.644        ``09_pin_channels_and_outline.rst``
d3     global route         +0.02        0         +0.05     36 edges    not routed        4.644        ``09_pin_channels_and_outline.rst``
f1     global route         -0.50        -2.67     +0.10     5 edges     not routed        4.627        ``09_pin_channels_and_outline.rst``
f2     global route         -0.21        -0.48     +0.10     4 edges     not routed        4.632        ``09_pin_channels_and_outline.rst``
f3     global route         -0.05        -0.24     +0.10     7 edges     not routed        4.622        ``09_pin_channels_and_outline.rst``
c1     global route         -0.83        -1.26     +0.10     2,279       not routed        4.627        ``09_pin_channels_and_outline.rst``
i1     global route         -0.09        -0.18     +0.10     2 edges     not routed        4.634        ``09_pin_channels_and_outline.rst``
n1     global route         -0.14        -0.60     +0.10     4 edges     not routed        4.634        ``09_pin_channels_and_outline.rst``
n2     global route         -0.26        -0.52     +0.10     37 edges    not routed        4.637        ``09_pin_channels_and_outline.rst``
n3     global route         +0.03        0         +0.09     188 edges   not routed        4.645        ``09_pin_channels_and_outline.rst``
l1     global route         -0.45        -6.43     +0.10     637 edges   not routed        4.633        ``09_pin_channels_and_outline.rst``
s1     global route         -0.74        n/a       n/a       3,600       not routed        n/a          ``12_one_lane_column.rst``
s2     global route         -0.02        n/a       n/a       1,404       not routed        n/a          ``12_one_lane_column.rst``
s3     routed repair        +0.021 (C)   n/a       +0.094 C  362 edges   0                 n/a          ``12_one_lane_column.rst``
s4     global route         -0.37        n/a       n/a       1,088       not routed        n/a          ``12_one_lane_column.rst``
s5     global route         -0.06        n/a       n/a       2,631       not routed        n/a          ``12_one_lane_column.rst``
p15    routed repair        +0.021 (C)   n/a       +0.094 C  362 edges   0                 n/a          ``12_one_lane_column.rst``
p16    routed repair        -0.104 (C)   -0.31     n/a       3,612       0                 n/a          ``12_one_lane_column.rst``
h1     global route         -0.59        n/a       n/a       765 edges   not routed        n/a          ``12_one_lane_column.rst``
h2     global route         n/a          n/a       n/a       491 edges   not routed        n/a          ``12_one_lane_column.rst``
rr1    global route         n/a          n/a       n/a       2 edges     not routed        n/a          ``12_one_lane_column.rst``
b      routed repair        -0.011 (C)   -0.01     +0.093 C  2 edges     0                 4.620        ``13_global_route_capacity.rst``
e      routed repair        +0.030 (C)   0         +0.094 C  15 edges    0                 4.637        ``13_global_route_capacity.rst``
d      routed repair        +0.044 (C)   0         +0.093 C  0           0                 4.619        ``13_global_route_capacity.rst``
g1     routed repair        +0.048 (C)   0         +0.090 C  0           0                 4.618        ``13_global_route_capacity.rst``
o2     routed repair        +0.045 (C)   0         +0.086 C  1 edge      0                 4.626        ``14_one_column_at_62.rst``
o3     routed repair        +0.059 (C)   0         +0.094 C  4 edges     0                 4.632        ``14_one_column_at_62.rst``
o5     routed repair        +0.069 (C)   0         +0.084 C  0           0                 4.634        ``14_one_column_at_62.rst``
o4     routed repair        +0.050 (C)   0         +0.096 C  0           0                 4.634        ``14_one_column_at_62.rst``
p17    routed repair        +0.050 (C)   0         +0.096 C  0           0                 4.634        ``14_one_column_at_62.rst``
o6     detailed route       n/a          n/a       n/a       0           168               n/a          ``14_one_column_at_62.rst``
o7     routed repair        +0.136 (C)   0         +0.096 C  0           0                 4.634        ``14_one_column_at_62.rst``
p18    routed repair        +0.136 (C)   0         +0.096 C  0           0                 4.634        ``14_one_column_at_62.rst``
o8     routed repair        -0.249 (C)   n/a       +0.096 C  0           0                 n/a          ``14_one_column_at_62.rst``
o9     routed repair        +0.122 (C)   n/a       +0.094 C  0           0                 n/a          ``14_one_column_at_62.rst``
p19    routed repair        +0.136 (C)   0         +0.096 C  0           0                 4.634        ``15_routed_slew_and_margin.rst``
o10    routed repair        +0.141 (C)   0         +0.096 C  0           0                 4.634        ``15_routed_slew_and_margin.rst``
o11    routed repair        +0.084 (C)   0         +0.092 C  0           0                 4.635        ``15_routed_slew_and_margin.rst``
p20    routed repair        +0.141 (C)   0         +0.096 C  0           0                 4.634        ``15_routed_slew_and_margin.rst``
c1     routed repair        +0.136 (C)   0         +0.096 C  0           0                 4.635        ``16_routed_clock_balance.rst``
p21    routed repair        +0.136 (C)   0         +0.096 C  0           0                 4.635        ``16_routed_clock_balance.rst``
ar1    routed repair        +0.042 (C)   0         +0.092 C  1 edge      0                 4.652        ``17_padded_reads_trial.rst``
ar2    routed repair        -0.190 (C)   -1.91     +0.083 C  1 edge      0                 4.681        ``17_padded_reads_trial.rst``
ar3    routed repair        -0.049 (C)   -0.14     +0.094 C  1 edge      0                 4.651        ``17_padded_reads_trial.rst``
t1-a   routed repair        +0.112 (C)   0         +0.110 C  0           0                 4.652        ``19_planned_clock_tree.rst``
t1-b   routed repair        -0.004 (C)   -0.00     n/a       n/a         0                 n/a          ``19_planned_clock_tree.rst``
t2-a   routed repair        +0.117 (C)   0         +0.091 C  n/a         0                 n/a          ``19_planned_clock_tree.rst``
t2-b   routed repair        -0.045 (C)   -0.06     +0.095 C  n/a         0                 n/a          ``19_planned_clock_tree.rst``
t3-a   routed repair        +0.137 (C)   0         +0.101 C  n/a         0                 n/a          ``19_planned_clock_tree.rst``
t3-b   routed repair        -0.177 (C)   -5.32     +0.095 C  n/a         0                 n/a          ``19_planned_clock_tree.rst``
t4-a   routed repair        +0.216 (C)   0         +0.089 C  0           0                 4.650        ``19_planned_clock_tree.rst``
t4-b   routed repair        +0.018 (C)   0         +0.096 C  0           0                 4.648        ``19_planned_clock_tree.rst``
t5-a   routed repair        +0.186 (C)   0         +0.090 C  1 edge      0                 4.655        ``19_planned_clock_tree.rst``
t5-b   routed repair        +0.038 (C)   0         +0.095 C  0           0                 4.639        ``19_planned_clock_tree.rst``
t6-a   routed repair        +0.185 (C)   0         +0.028 C  n/a         0                 4.659        ``24_closure.rst``
t6-b   routed repair        +0.088 (C)   0         +0.041 C  n/a         0                 4.644        ``24_closure.rst``
t7-b   routed repair        -0.053 (C)   -0.07     +0.035 C  n/a         0                 n/a          ``24_closure.rst``
t8-a   routed repair        +0.033 (C)   0         +0.060 C  n/a         0                 n/a          ``24_closure.rst``
t8-b   routed repair        -0.270 (C)   n/a       +0.061 C  n/a         0                 n/a          ``24_closure.rst``
t9-a   routed repair        +0.282 (C)   0         +0.067 C  n/a         0                 n/a          ``24_closure.rst``
t9-b   routed repair        +0.205 (C)   0         +0.086 C  n/a         0                 n/a          ``24_closure.rst``
t10-b  routed repair        +0.095 (C)   0         +0.005 C  0           0                 4.735        ``24_closure.rst``
t11-a  routed repair        +0.068 (C)   0         +0.066 C  0           0                 4.764        ``24_closure.rst``
t11-b  routed repair        +0.018 (C)   0         +0.012 C  0           0                 4.744        ``24_closure.rst``
t12-b  routed repair        -0.013 (C)   n/a       +0.094 C  2 edges     0                 4.740        ``24_closure.rst``
t13-b  routed repair        +0.018 (C)   0         +0.012 C  0           0                 4.744        ``24_closure.rst``
t14-b  routed repair        +0.047 (C)   0         -0.003 C  0           0                 4.748        ``24_closure.rst``
rel1   sign-off             +0.018 (C)   0         +0.012 C  0           0                 4.744        ``22_release.rst``
t16    routed repair        +0.075 (C)   0         +0.011 C  0           0                 4.745        ``24_closure.rst``
rel2   sign-off             +0.038 (C)   0         +0.080 C  1 edge      0                 4.766        ``25_release.rst``
t17    routed repair        +0.234 (C)   0         +0.075 C  2 edges     0                 4.771        ``25_release.rst``
rel3   sign-off             +0.234 (C)   0         +0.075 C  2 edges     0                 4.771        ``25_release.rst``
t18    routed repair        +0.233 (C)   0         +0.075 C  2 edges     0                 4.771        ``25_release.rst``
rel5   sign-off             +0.233 (C)   0         +0.075 C  2 edges     0                 4.771        ``25_release.rst``
rel6   sign-off             +0.052 (C)   0         +0.056 C  0           0                 4.751        ``26_release.rst``
=====  ===================  ===========  ========  ========  ==========  ================  ===========  ===========================

Synthesis slack (run LC) is by ideal clocks and fan-out wire estimates before
any repair. Rows marked C are timed with the extraction's capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one, as sign-off scales it; p14
reads +0.09 ns and +0.10 ns at nominal capacitance. Hold of p1 is before the
tree and its hold repair. Runs s1 to h2 are at the 61.9% outline of one lane
column; their cell area and the figures marked n/a were not recorded. Run rr1
ripped up and routed again the nets over p14's last edges, from p14's clock
tree. Runs b, e, d and g1 keep p14's placement and change only the capacity that
global route holds back; o2 to o5 and p17 build the one-column plan at 61.9%
again with g1's setting; p17 is a clean build at commit ``edbd11c``, o6 and o7
change its routed repair, and p18, a clean build at commit ``21d763c``, is the
flow's then. p19 adds the routed slew mend to p18's routed repair, o10 and
o11 change p19's routed repair, and p20, from p19's checkpoints, is the flow
at the margin of o10. c1 balances p20's clock trees again after routing, and
Runs t1 to t5 try the planned clock tree from the tree stage on, each on
p21's placement (a) and on ar1's, of the padded netlist (b). t5 is the flow
committed at ``e45cc5c``. Their figures marked n/a were not kept.

p21 is the flow at that commit. ar1 to ar3 are trials of a change to the RTL
that was not taken. Their overflow is the count after the repair at global route.

``21_handoff_checks.rst`` records the hand-off of p21 and its checks, which
read p21's routed files and ran no layout stage.

Runs t6 to t14 take the flow from t5 to closure, each on the padded netlist
(b) and some on p21's (a), with the flow's extraction on the tech LEF's cut
resistances from t7 on. t12 has its own netlist, since synthesis read the
constraints that it changed. t13 gives the same layout as t11, and rel1, the
release 1.0 build from a clean checkout at ``ae5331e``, the same as t13. Its
figures are the flow's; sign-off's are in ``22_release.rst``.

t16 is release 1.0's RTL with the reset tree bound in force in the routed repair.
rel2 is a clean build at ``0a021ac``, the first with the capture and reset mends,
and t17 its netlist with the tree built of the strongest cells alone (``3b586be``). rel3 is a clean build
at ``3b586be`` with t17's layout, t18 its routed database through the routed
repair with the antenna repair, and rel5, the release 1.1 build from a clean
checkout at ``7a7450f``, gives t18's layout.
rel6, the release 1.2 build at ``e904646`` with the layout of ``ca130cf``'s
RTL, holds the capture mend of the held first beat started by ENABLE 1.
