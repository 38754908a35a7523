Release 1.1, runs rel2 to rel4
==============================

Release 1.1 takes in the mends of the held first beat in capture, the fabric's
view of the core reset and the lanes' read-before-write assertion, and the
routed repair with the reset tree bound in force (``24_closure.rst``, t16).
Each run below is one ``make signoff SIGNOFF_ARGS=--record CPUS=8-14`` from a
fresh clone with an empty ``build/``.

rel2, the first layout of the mends
-----------------------------------

rel2 built commit ``0a021ac`` from 00:27 to 01:48 (4,829 s, exit 2). The
capture recovery miss of release 1.0 is gone: ``slack`` passed all 84 items,
with +0.102 ns of setup and +0.076 ns of hold. Two sign-off checks failed::

   FAIL  crossings    9 of 10 items passed, 1007 s
           fail reset/rst_n: u_clocks.u_fabric_reset_sync.meta, u_clocks.u_fabric_reset_sync.stable:
           matches no crossing that an earlier entry has not taken
   FAIL  faults       error router_violations: the command fails without the fault: flow gate: FAIL
           error overflow_unlisted: the command fails without the fault: flow gate: FAIL
           error hold_heavy: the command fails without the fault: FAIL: hold buffer area

The reset crossing had been extended to the fabric's new synchronizer, which
reads the old one on the same clock, so sign-off found no crossing there. The
entry names the four flops of the two reset synchronizers again (``2f3c342``),
and ``signoff run --only crossings`` on rel2's build then passed 10 of 10.

The fault check runs each fault's command once without the fault. Those
commands failed on rel2 itself, on two misses of the project's own:

- Global route ended with one Metal1 gcell edge over the adjusted capacity by
  one track, with physical tracks free, and the detailed router left no
  violation. It is listed as ``flow_overflow`` in ``signoff/pending``.
- Hold buffers took 2.070% of the cell area (4,256 cells), over the 2% limit.

``make checks`` failed on two more. The skew of ``clk`` was 0.598 ns at the
slow corner, against 0.5 ns, all of it in group 1: the store SRAMs' led clocks
arrived at 2.30 ns and the read registers of store SRAMs 4 to 7 at 2.90 ns,
behind ``sg13g2_buf_8`` and ``sg13g2_inv_8`` stages of 0.21 to 0.26 ns each
in a tree of depth 9 to 11. The shift IR drop read 1.607% on VDD and 1.670% on
VSS against 1.6%. Release 1.0's trees had depth 8 to 10 and 0.417 ns of skew.
The new netlist (147,112 cells against 147,161) placed differently, and the
tree builder balanced it by its own estimate, in which group 1's skew was
already 0.404 ns.

t17, trees of the strongest cells
---------------------------------

t17 builds the same netlist with ``sg13g2_buf_16`` and ``sg13g2_inv_16`` alone
above the leaves (``3b586be``). The group trees came out 0.25 ns shorter and
met every limit of ``make checks``:

=====================================  ==================  ==================
Figure                                 rel2                t17
=====================================  ==================  ==================
clk insertion, slow, max               2.902 ns            2.448 ns
clk skew, slow and fast                0.598, 0.294 ns     0.310, 0.208 ns
Hold buffers                           2.070%              1.587%
Shift IR drop, VDD and VSS             1.607%, 1.670%      1.590%, 1.577%
Flow setup and hold                    +0.038, +0.080 ns   +0.234, +0.075 ns
Global route overflow, router          1 edge, 0           2 edges, 0
=====================================  ==================  ==================

The shift IR drop keeps only 0.01 to 0.02 points of margin.

rel3 and the antenna repair
---------------------------

rel3 built ``3b586be`` from 02:24. Its layout is t17's, DEF for DEF. Sign-off
failed its antenna check on one net::

   FAIL  antenna      0 of 1 items passed, 193 s
           fail nets: 1 nets break an antenna rule: rst_n on TopMetal1 at input17273/A
           (ratio 580.81, at most 200.00)

The antenna repair ran only at global route, and the slew mend's routing in
the routed repair left ``rst_n`` with a long TopMetal1 wire into its
``sg13g2_buf_1`` input buffer. The routed repair checked antennas and went
on. It now repairs them after the slew mend and routes the changed nets again
(``03c1503``). Trial t18 ran that stage on rel3's routed database: one
violation before, one diode and one net routed again, none after, no router
violation, and sign-off's ``antenna`` passed.

The rest of rel3's sign-off passed, 28 checks in all, with +0.302 ns of setup
and +0.068 ns of hold, except the fault check::

   FAIL  faults       12 of 13 items passed, 214 s
           fail overflow_unlisted: the command exited with 0 and did not print
           'FAIL, not listed in signoff/pending: 3 gcell edges over capacity'

With the overflow listed in ``signoff/pending``, three edges over capacity no
longer failed the flow gate. A pending row that starts with a figure now
bounds its miss, so the gate fails on more edges than the two listed, and the
fault, renamed ``overflow_over_listed``, expects that message (``7a7450f``).
Run rel4 at ``03c1503`` was stopped after its flow once this was read, and
rel5 started at ``7a7450f``.


rel5, release 1.1
-----------------

rel5 built commit ``7a7450f`` from 03:35 with ``SIGNOFF_ARGS=--record`` and
the layout pinned to CPUs 8 to 14 at 8 threads. Its flow gives t18's layout.
Sign-off passed::

   PASS  antenna      1 of 1 items passed, 223 s
   PASS  slack        84 of 84 items passed, 1148 s
   PASS  crossings    10 of 10 items passed, 1163 s
   PASS  clocks       32 of 32 items passed, 3002 s
   PASS  faults       13 of 13 items passed, 212 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peq: 30 passed; not applicable: frozen, rebuilt, levels, record

=====================================  ====================================================
Figure                                 rel5
=====================================  ====================================================
Setup slack, sign-off                  +0.302 ns func and BIST, +1.649 ns shift, +0.892 ns
                                       capture (slow corner; capture's is the recovery of
                                       ``u_gain.u_rsqrt.zm[3]`` from ``rst_n``)
Hold slack, sign-off                   +0.068 ns (fast corner, every mode)
Flow's routed repair                   setup +0.233 ns, hold +0.075 ns
Synthesized cells                      147,112 (18,011 registers)
Routed cells, design area              186,409 without fill, 4.771 mm2, 70.9% of the core
Global route, router                   2 gcell edges over capacity (listed), 0 violations
clk insertion and skew                 at most 2.448 ns and 0.310 ns slow, 1.210 ns and
                                       0.208 ns fast
hclk insertion and skew                at most 1.107 ns and 0.035 ns slow, 0.480 ns and
                                       0.020 ns fast
Shift stagger                          at least 12.820 ns slow, 5.375 ns fast
Hold buffers                           1.587% of the cell area (3,193 cells)
IR drop                                1.17% VDD and 1.09% VSS functional (sign-off);
                                       1.590% VDD and 1.577% VSS in shift (``make checks``)
Power                                  197.2 mW at the functional workload
Bench, coverage, mutants               212 cycles a symbol, 27,187 a burst; lines 98.7%,
                                       branches 97.8%; 28 of 30 and 18 of 20 mutants
=====================================  ====================================================

``make signoff`` ended at 05:07 with exit 0, after 5,464 s: the flow and the
hand-off took about 23 minutes, ``signoff run`` about 54, and the project's
checks the rest. Every check of the project's own passed:

========================================  ==========================================================
Check                                     Result
========================================  ==========================================================
Floorplan and scan (``make check``)       PASSED: outline, 68.6% placed, 24 chains of 750 to 751
                                          flops, one lockup latch, 18,011 scan flops
Flow gate (``make ci``)                   PASS, with the 2 listed gcell edges open
Hold buffers                              PASS: 1.587% of the cell area (3,193 cells)
Crossings                                 PASS: 5 synchronizer bits, and 119 flops on hclk see
                                          rst_n through first stages only
Clock trees and stagger                   PASS: 14 clock limits
Shift IR drop                             PASS: 1.590% VDD, 1.577% VSS, 1.988% and 1.971% at 1.25
                                          times
Abstract view                             PASSED
``make check-handoff``                    PASSED: 8 sessions; setup +0.234 ns func and +0.840 ns
                                          capture at the slow corner, hold +0.075 ns fast
``make check-views``                      PASSED: at most 0.0211 ns slow and 0.0086 ns fast from the
                                          routed block over 240 ports
``make check-mutants``                    PASS: mutant 15 equal, mutant 11 different
Netlist simulations                       PASS: reset-x, BIST with six planted faults, shift
========================================  ==========================================================

``make ci`` passed at ``7a7450f`` from a clean clone with an empty home
folder in 2,395 s, pinned to CPUs 1 to 7 beside rel5.

The hand-off in ``build/peq/handoff`` holds ``final.gds``, ``peq.lef``,
``peq_slow.lib``, ``peq_fast.lib``, ``final.v``, ``final.spef``,
``peq_slow.spef``, ``peq_fast.spef``, the four resolved mode constraints,
``scan_chains.json``, ``scan_chains.txt``, ``integration.rst`` and
``interface.rst``. The layout picture ``final.png`` and the report excerpt
``peq_layout.txt`` are of this run.

``signoff run signoff/peq.toml --release`` ran on rel5's build from 04:52 to
05:50, with the clone's ``runs/signoff.csv`` as rel5 wrote it, beside rel5's
own checks. It passed, with every figure of the record within its bounds. The
kit's extra DRC rules were not run, which sign-off leaves out for a release of
over 10,000 cells::

   PASS  faults       13 of 13 items passed, 300 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peq: 31 passed; not applicable: frozen, rebuilt, levels
