Release 1.2, run rel6
=====================

Release 1.1 mended a first beat taken as both capture buffers fill only where
bursts were accepted in the cycle that took it. A first beat taken in the
grace after ENABLE 0 kept its skid entry's permission low while it waited for
a buffer, even through cycles with ENABLE back at 1. A later ENABLE 0 then
held it again, and a BIST request let the run clear the valid bit that its
burst needed. It was left out of STATUS bit 0 and of the BIST drain in both
cases.

The skid entry now becomes allowed in any cycle in which bursts are accepted
while it waits (``ca130cf``)::

   skid_allowed_next = (skid_valid & skid_allowed) | (enable_q & ~hold_q);

Tests
-----

Hook 25 of the framing plan streams four 3-beat bursts, a 300-beat burst with
ENABLE 0 written after its 100th beat, and a 4-beat burst for modem 238, with
``rs_ready`` held low. The first beat of the last burst is taken in the grace.
ENABLE 1 with both buffers full must show the burst in STATUS bit 0. ENABLE 0
follows, then ``rs_ready`` rises, and every result must come back with ENABLE
still 0. Hook 26 of the bist plan does the same with modem 238's taps written
first and ``mbist_en`` in place of the second ENABLE 0. The burst must be
trained with the stored taps and returned before ``mbist_done``
(``82344a5``). ``make -f tools/sim.mk check-lanes`` runs both plans at 12
lanes as well.

On the capture unit before ``ca130cf`` both plans fail, at 6 lanes (sign-off's
bench) and at 12 (``check-lanes``). The framing plan at 6 lanes printed::

   BENCH FAIL: cycle 303550, 2428398.3 ns: STATUS 0000001e with ENABLE 1 does not show the burst whose first beat is held
   BENCH FAIL: cycle 303572, 2428578.3 ns: STATUS 0000001e after ENABLE 0 does not show the burst whose first beat is held
   BENCH FAIL: cycle 403572, 3228576.5 ns: burst started with ENABLE 1 not returned 100000 cycles after ENABLE 0, 1 results still expected, 1 of its beats taken

and the bist plan::

   BENCH FAIL: cycle 90915, 727318.1 ns: STATUS 0000005e with ENABLE 1 does not show the burst whose first beat is held
   BENCH FAIL: cycle 170085, 1360680.5 ns: mbist_done with 1 results still expected, 1 beats of the held burst taken
   BENCH FAIL: cycle 171887, 1375096.5 ns: result 25 beat 0: expected 0000000000004aee, seen 0000000400004aee

At 12 lanes the same three checks failed in each plan. With the mend both
plans pass at 6 and 12 lanes, STATUS reads 0x1F and 0x5F after ENABLE 1, and
the held tests of release 1.1 (hooks 18, 19 and 21) still pass, so a beat
held while ENABLE stays 0, or while the BIST request and its run last, still
waits. Sign-off's bench, coverage and mutants passed on the new RTL and plans
before the release run. The same four mutants survive (6, 15, 90 and 103).

rel6
----

The flow and the hand-off were built in a fresh clone at ``ca130cf``
(``make route gds check handoff CPUS=8-14``, 07:00 to 07:19). The clone was
then brought to ``e904646``, whose later commits change the testbench, its
plans, the simulation driver, ``signoff/pending`` and the fault list and no
input of a layout stage. ``make signoff SIGNOFF_ARGS=--record CPUS=8-14`` ran
there from 07:21 to 08:24 (3,735 s). It redid only the floorplan check, which
reads ``signoff/pending``, and took every layout stage as built, by content.
The log shows no failed step. Sign-off passed::

   PASS  antenna      1 of 1 items passed, 192 s
   PASS  slack        84 of 84 items passed, 1023 s
   PASS  crossings    10 of 10 items passed, 702 s
   PASS  clocks       32 of 32 items passed, 2716 s
   PASS  faults       13 of 13 items passed, 203 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peq: 30 passed; not applicable: frozen, rebuilt, levels, record

The RTL change moved synthesis (146,938 cells against 147,112) and with it the
whole layout. Global route ended with no gcell edge over capacity, so the
``flow_overflow`` row left ``signoff/pending``, which is now empty, and the
overflow fault expects the message for an unlisted miss again
(``overflow_unlisted``).

=====================================  ==========================  ==========================
Figure                                 rel5 (release 1.1)          rel6
=====================================  ==========================  ==========================
Setup slack, sign-off, slow corner     +0.302 ns func and BIST,    +0.044 ns func and BIST,
                                       +1.649 ns shift, +0.892 ns  +1.250 ns shift, +0.726 ns
                                       capture                     capture
Hold slack, sign-off, fast corner      +0.068 ns                   +0.058 ns
Flow's routed repair                   +0.233 ns, +0.075 ns        +0.052 ns, +0.056 ns
Synthesized cells                      147,112 (18,011 registers)  146,938 (18,011 registers)
Routed cells, design area              186,409, 4.771 mm2, 70.9%   185,577, 4.751 mm2, 70.6%
Global route, router                   2 edges (listed), 0         0 edges, 0
clk insertion and skew, slow           2.448 ns, 0.310 ns          2.101 ns, 0.347 ns
clk insertion and skew, fast           1.210 ns, 0.208 ns          1.072 ns, 0.213 ns
hclk insertion and skew, slow          1.107 ns, 0.035 ns          1.124 ns, 0.052 ns
hclk insertion and skew, fast          0.480 ns, 0.020 ns          0.478 ns, 0.016 ns
Shift stagger, slow and fast           12.820 ns, 5.375 ns         12.943 ns, 5.395 ns
Hold buffers                           1.587% (3,193 cells)        1.421% (3,197 cells)
IR drop, functional (sign-off)         1.17% VDD, 1.09% VSS        1.21% VDD, 1.14% VSS
IR drop, shift (``make checks``)       1.590% VDD, 1.577% VSS      1.400% VDD, 1.206% VSS
IR drop, shift at 1.25 times           1.988%, 1.971%              1.750%, 1.508%
Power                                  197.2 mW                    194.7 mW
Bench, coverage                        212 and 27,187 cycles;      212 and 27,187 cycles;
                                       lines 98.7%, branches       lines 98.7%, branches
                                       97.8%                       97.8%
Mutants                                28 of 30, 18 of 20          28 of 30, 18 of 20
=====================================  ==========================  ==========================

The worst setup path at sign-off is now the ``rs_ready`` input into
``u_seq.rs_data[14]`` (+0.044 ns), inside the port budget that the
constraints give the input. The worst register path is the read of store
SRAM 1 into ``u_store.gen_macro[1].u_sram.read_data[57]`` (+0.149 ns). The
worst hold path is lane 2's SRAM ``B_BIST_REN`` from ``u_mbist.read_q[0]``.
The shift IR drop, which kept 0.01 points of margin in rel5, now keeps 0.2.

Every check of the project's own passed in the same run:

========================================  ==========================================================
Check                                     Result
========================================  ==========================================================
Floorplan and scan (``make check``)       PASSED: outline, 68.9% placed, 24 chains of 750 to 751
                                          flops, one lockup latch, 18,011 scan flops
Flow gate (``make ci``)                   PASS: 0 gcell edges over capacity, 0 router violations
Hold buffers                              PASS: 1.421% of the cell area (3,197 cells)
Crossings                                 PASS: 5 synchronizer bits, and 119 flops on hclk see
                                          rst_n through first stages only
Clock trees and stagger                   PASS: 14 clock limits
Shift IR drop                             PASS: 1.400% VDD, 1.206% VSS, 1.750% and 1.508% at 1.25
                                          times
Abstract view                             PASSED
``make check-handoff``                    PASSED: 8 sessions; setup +0.032 ns func and +0.646 ns
                                          capture at the slow corner, hold +0.056 ns fast
``make check-views``                      PASSED: at most 0.0160 ns slow and 0.0096 ns fast from the
                                          routed block over 240 ports
``make check-mutants``                    PASS: mutant 15 equal, mutant 11 different
Netlist simulations                       PASS: reset-x, BIST with six planted faults, shift
Testbench at 12 lanes                     PASS: framing and bist plans
========================================  ==========================================================

The stand-alone timing of the hand-off constraints again reads a little worse
than sign-off, by 0.012 ns of functional setup and 0.080 ns on the capture
reset path.

``make ci`` passed at ``cbf2d7f`` from a clean clone with an empty home
folder in 2,641 s, pinned to CPUs 1 to 7 beside the release run below. Its
flow gave rel6's slacks to the picosecond (+0.052 ns setup, +0.056 ns hold)
and no overflow.

The layout picture ``final.png`` and the report excerpt ``peq_layout.txt`` are
of this run.

``signoff run signoff/peq.toml --release`` ran on rel6's build from 08:31 to
09:27, with the clone's ``runs/signoff.csv`` as rel6 wrote it. It passed, with
every figure of the record within its bounds. The kit's extra DRC rules were
not run, which sign-off leaves out for a release of over 10,000 cells::

   PASS  faults       13 of 13 items passed, 293 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peq: 31 passed; not applicable: frozen, rebuilt, levels
