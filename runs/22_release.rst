Release 1.0, run rel1
=====================

Release 1.0 is commit ``ae5331e``. Run rel1 built it by one ``make signoff``
from a fresh clone with an empty ``build/`` (a link to an empty folder), with
``SIGNOFF_ARGS=--record`` and the layout pinned to CPUs 8 to 14 at 8 threads:

.. code-block:: shell

   git clone /path/to/peq rel && cd rel
   make signoff SIGNOFF_ARGS=--record CPUS=8-14

It started at 15:19:03 and ended at 16:32:19, 73 minutes in all, with exit 2
since sign-off and one of the project's checks failed. The flow from synthesis to GDS, the
floorplan check and the hand-off took 12 minutes, ``signoff run`` in full
about 47 minutes, and the project's own checks the rest. The layout is the
same as that of trial t13, and its netlist the same as t11's
(``24_closure.rst``).

Verdict
-------

``signoff run`` ends in SIGNOFF FAIL: 29 checks pass, ``slack`` fails on one
item, and ``frozen``, ``rebuilt``, ``levels`` and ``record`` have nothing to
judge (``record`` wrote ``runs/signoff.csv``)::

   FAIL  slack        83 of 84 items passed, 914 s
           fail recovery/capture/slow_1p08V_125C: -0.021803 ns (at least 0), rst_n to
           u_gain.h_ring[0][4]$_DFFE_PP0P_/RESET_B; 6 of 3009 endpoints miss, by 0.1026 ns in all
   PASS  lvs          12 of 12 items passed, 1600 s
   PASS  drc          3 of 3 items passed, 1679 s
   PASS  routing      6 of 6 items passed, 2034 s
   PASS  clocks       32 of 32 items passed, 2595 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 201 s
   SIGNOFF FAIL peq (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, record

The miss is the tester's reset in capture mode. ``rst_n`` comes 40 ns after
the mean arrival of ``scan_clk`` at the registers, and the reset tree takes
7.46 ns to the gain unit's ``h_ring`` registers, where about 7.44 ns is left
after the 1.5 ns uncertainty and the recovery time. It is listed in
``signoff/pending``, so the block is not signed off. Trial t15 on the branch
``reset-tree`` sizes the tree up after routing and repairs hold again. On the
padded netlist it met setup by 0.046 ns and hold by 0.088 ns in the flow, and
sign-off's ``slack``, ``electrical`` and ``parasitics`` items passed with
+0.124 ns of setup and +0.085 ns of hold. The other checks were not run on it.

``signoff run signoff/peq.toml --release`` ran on the same build from
16:19:45 to 17:03:39, 44 minutes, with the clone's ``runs/signoff.csv`` as
rel1 wrote it. It ended in SIGNOFF FAIL with 30 checks passing, ``record``
among them (19 of 19 figures within 2%), and the same single miss in
``slack``. The kit's extra DRC rules were not run, which sign-off leaves out
for a release of over 10,000 cells::

   FAIL  slack        83 of 84 items passed, 904 s
           fail recovery/capture/slow_1p08V_125C: -0.021803 ns (at least 0), rst_n to
           u_gain.h_ring[0][4]$_DFFE_PP0P_/RESET_B; 6 of 3009 endpoints miss, by 0.1026 ns in all
   PASS  faults       12 of 12 items passed, 185 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL peq (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, levels

Figures
-------

=====================================  ====================================================
Figure                                 rel1
=====================================  ====================================================
Setup slack, sign-off                  +0.113 ns func and BIST, +0.594 ns shift, -0.022 ns
                                       capture (slow corner)
Hold slack, sign-off                   +0.017 ns (fast corner, every mode)
Flow's routed repair                   setup +0.018 ns, hold +0.012 ns
Synthesized cells                      147,145 (141,372 logic)
Placed cells, design area              185,107, 4.744 mm2, 70.5% of the core
Die                                    3,231.90 x 2,154.60 um
Global route, router                   0 gcell edges over capacity, 0 violations
clk insertion and skew                 at most 2.440 ns and 0.417 ns slow, 1.151 ns and
                                       0.221 ns fast
hclk insertion and skew                at most 1.182 ns and 0.028 ns slow, 0.509 ns and
                                       0.014 ns fast
Shift stagger                          at least 12.831 ns slow, 5.391 ns fast
Hold buffers                           1.168% of the cell area (2,431 cells)
IR drop                                1.22% functional (sign-off); 1.485% VDD and 1.295%
                                       VSS in shift (``make checks``)
Power                                  194.6 mW at the functional workload
Bench, coverage, mutants               212 cycles a symbol, 27,187 a burst; lines 98.3%,
                                       branches 97.3%; 28 of 30 and 18 of 20 mutants
=====================================  ====================================================

The project's own checks
------------------------

========================================  ==========================================================
Check                                     Result
========================================  ==========================================================
Floorplan and scan (``make check``)       PASSED: outline, utilization 68.9% placed, 24 chains of
                                          750 to 751 flops, one lockup latch
Hold buffers                              PASS: 1.168% of the cell area (2,431 cells)
Crossings                                 PASS: 4 synchronizer bits
Clock trees and stagger                   PASS: 14 clock limits
Shift IR drop                             PASS: 1.485% VDD, 1.295% VSS, 1.857% and 1.618% at 1.25
                                          times
Abstract view                             PASSED
``make check-handoff``                    FAILED: 7 of 8 sessions pass; capture at the slow corner
                                          reads -0.0913 ns at ``u_gain.h_ring[0][4]``'s reset
``make check-views``                      PASSED: at most 0.0262 ns slow and 0.0156 ns fast from the
                                          routed block over 240 ports (run by hand after
                                          ``make signoff``, which stops at the failing check before it)
``make check-mutants``                    PASS: mutant 15 equal, mutant 11 different
Netlist simulations                       PASS: reset-x, BIST with six planted faults, shift
========================================  ==========================================================

The stand-alone timing of the hand-off reads the same reset path 0.069 ns
worse than sign-off, and the functional setup +0.0075 ns against sign-off's
+0.113 ns, at ``u_gain.symbol_degenerate_set``. The hand-off's constraints
take each port budget from one reference register for both corners, where
sign-off picks one a corner, and the two extract apart; the difference was not
traced further in this run.

The hand-off in ``build/peq/handoff`` holds ``final.gds``, ``peq.lef``,
``peq_slow.lib``, ``peq_fast.lib``, ``final.v``, ``final.spef``,
``peq_slow.spef``, ``peq_fast.spef``, the four resolved mode constraints
(``peq_func.sdc``, ``peq_shift.sdc``, ``peq_capture.sdc``, ``peq_bist.sdc``),
``scan_chains.json``, ``scan_chains.txt``, ``integration.rst`` and
``interface.rst``. The abstract check passed: 271 ports on their planned
edges and layers, TopMetal2 free, and 20 supply taps as ``power_taps.txt``
lists them.

The layout picture is ``final.png`` and the flow's report excerpt
``peq_layout.txt``, both of this run.
