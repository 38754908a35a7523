Clock balance on the routed trees
=================================

In run p20 the skew over ``clk`` at the slow corner was 0.487 ns against the
limit of 0.5 ns. The tree stage balances the three group trees by their mean
arrival at the flops on estimated wires, and there they met within 0.013 ns
(``cts.log``: g0 2.544, g1 2.534, g2 2.531 ns). On the routed and extracted
wires of p20, group 2 was 0.28 ns later than group 0 and 0.24 ns later than
group 1:

=====  ======  ======  ======  ======
Group  Sinks   Mean    Min     Max
=====  ======  ======  ======  ======
g0     6,010   2.359   2.251   2.482
g1     6,014   2.393   2.318   2.542
g2     5,888   2.636   2.561   2.738
=====  ======  ======  ======  ======

The roots of groups 0 and 1 had four and two balance buffers, and group 2's
root mux (``sg13g2_mux2_2``) drove its tree's first wire, 118 fF with a
0.385 ns slew, itself.

Runs
----

Both runs redo the routed repair of p20 with a balance step ahead of it, and
the balance procedures move to ``flow/clock_balance.tcl``, which the tree
stage uses unchanged (its latencies in ``cts.log`` are the same). The step
extracts, scales the capacitance as sign-off does, measures the group means at
the slow corner, adds buffers beside the early roots, routes the new nets and
measures again.

The first trial added a buffer to every group early by more than the tree
stage's 0.04 ns, one a round for four rounds. After three rounds groups 0 and
1 had overshot (2.671 and 2.686 ns against 2.634), and the fourth round's
buffer on group 2 made its tree 0.19 ns faster, not slower (2.448 ns): the
buffer took the first wire off the mux. It ended with means 0.24 ns apart and
was not kept.

Run c1 therefore gives first every root mux without a balance buffer one
(here group 2: 2.635 to 2.444 ns), then adds a buffer to a group only while it
is early by more than 0.06 ns, about half a buffer's 0.105 ns. One round
(one buffer on each of g0 and g1) took the means to 2.453, 2.483 and 2.444 ns.
In a first version of c1 the repairs kept the port budgets taken from the
trees before the balance, and sign-off's hold slack at ``dm_chan[0]`` fell to
+0.054 ns; the step now reads the constraints again after the balance, so the
repairs take the budgets from the balanced trees, as sign-off does.

==================================  ===========  ===========  =============
Figure                              p20          c1 (= p21)   Source
==================================  ===========  ===========  =============
clk skew, slow                      0.487 ns     0.286 ns     ``make checks``
clk skew, fast                      0.161 ns     0.131 ns     ``make checks``
clk insertion, slow, max            2.738 ns     2.646 ns     ``make checks``
Shift gap g1 to g2, fast            5.442 ns     5.400 ns     ``make checks``
Hold buffers                        1.751%       1.774%       ``make checks``
Flow setup, slow (C)                +0.141 ns    +0.136 ns    eco_report
Flow hold, fast (C)                 +0.096 ns    +0.096 ns    eco_report
Sign-off setup                      +0.119 ns    +0.112 ns    sign-off
Sign-off hold                       +0.087 ns    +0.069 ns    sign-off
Router violations                   0            0            eco stage
==================================  ===========  ===========  =============

Sign-off's worst hold in c1 is an input path, ``dm_sid[5]`` to
``u_capture.in_sid[5]``, at +0.069 ns, which the flow's report reads with
more slack. Its worst setup is a capture buffer read
(``B_DOUT[3]`` to ``b_read_data[3]``), +0.112 ns. The c1 figures of sign-off
come from ``signoff run --only slack,electrical,clocks``, which was stopped
after ``slack`` and ``electrical`` had passed.

Run p21 is the flow at commit ``fbe3c28``, made from p20's checkpoints from
the tree stage on; its routed netlist equals c1's.

Sign-off of p21
---------------

``signoff run --record`` in full on p21 (36 minutes) ended in SIGNOFF OPEN,
as for p20: 29 checks passed, ``clocks``, ``slack``, ``electrical``, DRC and
LVS among them, and only the two locked goals are open::

    PASS  slack        84 of 84 items passed, 717 s
    PASS  clocks       32 of 32 items passed, 2140 s
    OPEN  goals        0 of 2 items passed, 0 s
    figures: ... power_mw=193.23 period_ns=8 setup_slack_ns=0.11157 hold_slack_ns=0.069174 ...
    SIGNOFF OPEN peq (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

The functional IR drop is 1.15% on VDD and 1.10% on VSS. ``make checks``
passes with the figures of the table above, and the reset, BIST and shift
simulations of the routed netlist and the two-step equivalence pass.
``make handoff`` wrote the hand-off views of p21.

Sign-off of p21 at commit ``5ccb627``
-------------------------------------

``signoff run`` in full on the same layout at commit ``5ccb627`` (40 minutes,
without ``--record``), after the integration notes and the checks in
``make ci`` had landed, gave the same verdict and the same figures. Its
``record`` check, which compares the figures with ``runs/signoff.csv``,
passed::

    PASS  slack        84 of 84 items passed, 798 s
    PASS  clocks       32 of 32 items passed, 2332 s
    OPEN  goals        0 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN peq (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

Sign-off of p21 at commit ``887ba6c``
-------------------------------------

Commit ``887ba6c`` adds two recorded bursts to the bench run ``test=cases``:
preambles alternating between +s and -s at m = 4 and P_SHIFT 4, where the
rounding of P leaves u^H P u at zero and at -161,280 x 2^-31, and both
results report DEGENERATE. ``signoff run`` in full on the same layout at that
commit (44 minutes, without ``--record``) gave the same verdict and figures.
The bench passed in all nine runs, line coverage was 98.3% (1,821 of 1,852)
and branch coverage 97.3% (864 of 888), and the mutants left the same four
survivors (28 of 30 and 18 of 20 caught)::

    PASS  bench        14 of 14 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  mutants      2 of 2 items passed, 383 s
    PASS  slack        84 of 84 items passed, 946 s
    PASS  clocks       32 of 32 items passed, 2553 s
    OPEN  goals        0 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN peq (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
