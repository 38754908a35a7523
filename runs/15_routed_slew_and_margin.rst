Routed slew mend and setup margin
=================================

Run p18 (``14_one_column_at_62.rst``) failed sign-off's ``electrical`` item on
one net over the slew limit at the slow corner, and met setup at sign-off by
only +0.0004 ns. The runs below mend both in the routed repair (``make route``,
stage ``eco``), from p18's routed database, with the rest of the flow
unchanged. Each is the flow on eight threads; o10 and o11 were run side by
side from copies of p19's build folder.

The slew miss
-------------

The net of ``_154243_`` (``sg13g2_a22oi_1``, in the capture channel) to
``_174763_/A1`` spans about 270 um round the lower capture SRAM. Before the
corner repair its slow-corner extraction carried 51 fF; the corner repair's
own detailed routing, which reroutes the 336 nets of changed cells and may
move others in its way, took it to 195 fF, 825 um of wire, though neither of
its cells changed. Global route had taken it straight over the SRAM on
TopMetal1. The flow's timing then read 2.55 ns on it, over the flow's 1.8 ns
limit, and sign-off 2.578 ns, over the cell's 2.507 ns. No repair followed
that routing, which is why runs o8 and o9 (repairs before it) left the net
as it was.

The eco stage now reads the pins over the flow's slew limit at the corners'
capacitance after the corner repair's routing, buffers each of their nets
with an ``sg13g2_buf_4`` at the driver, routes the nets of the new cells
again, extracts again, and repeats up to three rounds. It prints the pins left
over the limit at the end; it does not fail on them, which sign-off's
``electrical`` item does.

The setup margin
----------------

In p18 and p19 the worst setup path at sign-off is a BIST data path,
``u_mbist.pattern_q`` to ``gen_lane[5].u_lane.u_sram.u_macro/A_BIST_DIN[0]``.
Its stages include ``sg13g2_inv_1`` cells that drive 170 to 200 fF with
1.1 to 1.25 ns slews. The flow reads the path at +0.188 ns and sign-off at
+0.0004 ns: sign-off's launch clock is 0.079 ns later and its capture clock
0.054 ns later, and its data path 0.157 ns longer, mostly at the stages behind
the slow edges (a ``sg13g2_dlygate4sd3_1`` behind a 1.19 ns edge takes 1.078
ns there and 1.028 ns in the flow). With a margin of 0.15 ns the repair never
looked at the path.

Runs
----

Slack is the flow's at the corners' scaled capacitance after the routed
repair, and sign-off's from ``signoff run --only slack,electrical`` (o10,
p19) or the full run (p20).

=====  ============================================  ==========  =========  ==============  ======  =========
Run    Change                                        Flow setup  Flow hold  Sign-off setup  Router  Slew pins
=====  ============================================  ==========  =========  ==============  ======  =========
p19    slew mend, margin 0.15 ns (commit 5398646)    +0.136 ns   +0.096 ns  +0.0004 ns      0       0
o10    p19 with a margin of 0.35 ns                  +0.141 ns   +0.096 ns  +0.119 ns       0       0
o11    p19 with a 1.0 ns slew repair before the      +0.084 ns   +0.092 ns  not run         0       2 (flow)
       corner repair
p20    global route onwards again at o10's           +0.141 ns   +0.096 ns  +0.119 ns       0       0
       settings (commit e4cc59e)
=====  ============================================  ==========  =========  ==============  ======  =========

In p19 the mend buffered the one net in its first round, routed two nets again
and left no pin over the limit; ``signoff run --only slack,electrical`` on
p19 passed ``electrical`` (its only fails were the four pending rows of the
miss, which were then removed) and read the same +0.000423 ns as p18, since
the corner repair was unchanged.

With 0.35 ns, o10's corner repair resized 79 cells and put in 62 hold buffers,
routed 359 nets again (336 in p19), and took the BIST path to +1.54 ns in the
flow. The flow's worst slack moved only from +0.136 to +0.141 ns: the worst
ends are now the capture buffers' read paths (``B_DOUT`` to ``b_read_data``),
which sizing cannot shorten. Sign-off read +0.119 ns; ``electrical`` and
``slack`` passed. It was kept.

o11 repaired slews to 1.0 ns before the corner repair: 277 slew violations,
206 cells resized and 80 buffers, 948 nets routed again, and the flow's setup
fell to +0.084 ns. After routing, three nets were over the 1.8 ns limit; the
mend's buffer at the driver did not cure one of them (``net7515``) in three
rounds, and two pins were left over. It was not kept. The mend is not sure to
converge where a net is long behind its new buffer too; sign-off's
``electrical`` item is what judges the result.

Run p20 is the flow's build at the commit that sets the margin, made from
p19's checkpoints: the settings file is an input of global route, so global
route, detailed route and the routed repair ran again. Its netlist equals
o10's.

Sign-off of p20
---------------

``signoff run --record`` in full on p20 (43 minutes) ended in SIGNOFF OPEN:
29 checks passed, DRC, LVS, ``electrical`` and ``slack`` among them, and only
the two locked throughput goals are open (``signoff/pending``)::

    PASS  electrical   37 of 37 items passed, 830 s
    PASS  slack        84 of 84 items passed, 896 s
    OPEN  goals        0 of 2 items passed, 0 s
    figures: ... power_mw=193.2 period_ns=8 setup_slack_ns=0.11933 hold_slack_ns=0.087498 ...
    SIGNOFF OPEN peq (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

The worst setup slack at sign-off is +0.119 ns and hold +0.087 ns. Power is
193.2 mW. The ``rtl`` item's comparison rests on random cycles for 1,432 of
58,862 compare points (1,202 in p18). The project's checks (``make checks``)
give the same clock, stagger, IR and hold-buffer figures as p18, since the
tree and the placement are unchanged, and the reset, BIST and shift
simulations of the routed netlist and the two-step equivalence pass.

Hand-off views of p20
---------------------

``make handoff`` wrote the GDS, abstract LEF, netlist, SPEF, the mode
constraints, the chain description and a Liberty view for each corner, each
corner in a session of its own. A trial that read the constraints without the
ports' driving cells gave Liberty views identical to these at both corners,
so the timing model does not count the drivers into its arcs. It was not
kept.
