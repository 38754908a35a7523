Hand-off of p21 and its checks
==============================

The hand-off of p21, as ``make handoff`` wrote it before this change, copied
the project's constraint files. Each mode file sources the sign-off command's
helper from ``/opt/signoff`` for its port budgets (``at_mean_arrival``) and
sources four more project files, so the chip's top level could not read them
alone. The target also hung on the flow's stages. On a build folder that holds
only the routed files, ``make -n handoff`` with the Makefile of ``813df8a``
lists synthesis and every layout stage before the views, because ``synth.v``
and the stage keys are missing. The views were written from constraints that
drive ``clk`` and ``hclk`` from ``sg13g2_buf_4``, the abstract was not
checked, and the tester had no reference for the chains.

This record covers the work on the same layout, p21, at commit ``8636910``.
No layout stage was run, and the build folder holds copies of p21's routed
files.

Changes
-------

``make handoff`` now runs ``flow/handoff.mk`` as a make of its own, which
takes the routed files as they stand:

* ``flow/handoff_sdc.tcl`` reads each mode's constraints on ``final.odb``
  with both corners' scaled SPEF, command by command, and records what each
  command sets. ``scripts/handoff_sdc.py`` writes ``peq_MODE.sdc`` from the
  record, keeping the comment above each command, and holds it to the
  session's whole ``write_sdc``.
* ``flow/handoff.tcl`` writes the views from the functional hand-off SDC
  without the driving cell on ``clk`` and ``hclk``.
* ``scripts/check_abstract.py`` holds ``peq.lef`` to the netlist, the pin
  plan, a free TopMetal2 (LEF, routed DEF and GDS) and ``power_taps.txt``.
* ``scripts/scan_chain_table.py`` writes ``scan_chains.txt``.

``make check-handoff`` and ``make check-views`` time the hand-off in OpenSTA
alone. Sign-off's ``faults`` item gives each of the three checks a bad input.

In a fresh clone at ``b4007b2``, with a build folder that held only
``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``,
``scan_chains.json`` and ``power_taps.txt`` of p21, ``make handoff`` ran no
layout stage, took 1 min 54 s and wrote the same views, constraints, SPEF and
chain table, byte for byte, as the build folder of this record.

==================================  ==============================  ==============
Target                              Wall time (3 cores)             Result
==================================  ==============================  ==============
``make handoff``                    2 min 15 s, from an empty       PASS
                                    hand-off folder
``make check-handoff``              4 min 38 s                      PASS
``make check-views``                1 min 41 s                      PASS
``signoff run --only faults``       4 min 12 s                      PASS, 12 of 12
==================================  ==============================  ==============

Mode constraints
----------------

The session's ``write_sdc`` was complete but not usable as written at the
fast corner. It names the slow library in ``set_driving_cell -library``, and
OpenSTA stops there with error 115 when only the fast libraries are loaded.
The hand-off files leave the option out. The helper propagates the clocks
where it is first called, so those lines are moved to a section of their own
at the end. The exceptions on ``rst_n`` and ``scan_in`` are merged into one by
the timer, and the merged line keeps both written reasons. Each file holds
the same constraints as the session (894 for func and bist, 705 for shift and
691 for capture)::

   ok   func: 894 constraints, as in the session, written to build/peq/handoff/peq_func.sdc
   ok   views: build/peq/handoff_work/views.sdc, no driving cell on clk, hclk

Both corners are loaded while the files are written, so each budget counts
from one register for both corners. To see what that costs, the project's own
constraints were read in OpenSTA with one corner at a time, as sign-off does,
on the same netlist and SPEF:

=========  ======  =================  ================  ================  ================
Mode       Corner  Setup, own SDC     Setup, hand-off   Hold, own SDC     Hold, hand-off
=========  ======  =================  ================  ================  ================
func       slow    +0.1319 ns         +0.1319 ns        +0.2583 ns        +0.2583 ns
func       fast    +1.8350 ns         +1.8377 ns        +0.0832 ns        +0.0852 ns
shift      slow    +1.8944 ns         +1.8998 ns        +0.2583 ns        +0.2583 ns
shift      fast    +5.8532 ns         +5.8462 ns        +0.0960 ns        +0.0960 ns
capture    slow    +1.2128 ns         +1.2152 ns        +0.2583 ns        +0.2583 ns
capture    fast    +5.6093 ns         +5.6020 ns        +0.0959 ns        +0.0959 ns
=========  ======  =================  ================  ================  ================

The choice of register moves no worst slack by more than 0.0073 ns.

Stand-alone timing
------------------

``make check-handoff`` reads only ``final.v``, ``peq_slow.spef`` or
``peq_fast.spef`` and the kit's cell and SRAM Liberty files, then each
hand-off SDC, with recovery and removal checks on. Every constraint came back
from ``write_sdc`` as written, and no message was printed while the files were
read::

   mode     corner  setup_ns   hold_ns
   func     slow      0.1319    0.2583
   func     fast      1.8377    0.0852
   shift    slow      1.8998    0.2583
   shift    fast      5.8462    0.0960
   capture  slow      1.2152    0.2583
   capture  fast      5.6020    0.0959
   bist     slow      0.1319    0.2583
   bist     fast      1.8377    0.0852
   PASSED: 8 sessions, every constraint applied, no negative slack

Sign-off of p21 (``16_routed_clock_balance.rst``) read +0.1116 ns of setup
and +0.0692 ns of hold at worst, the figures of ``signoff.csv``. Its timing
reports give each mode and corner:

=========  ======  ==============  ==============  ==============  ==============
Mode       Corner  Setup, alone    Setup,          Hold, alone     Hold,
                                   sign-off                        sign-off
=========  ======  ==============  ==============  ==============  ==============
func       slow    +0.1319         +0.1116         +0.2583         +0.2427
func       fast    +1.8377         +1.8280         +0.0852         +0.0692
shift      slow    +1.8998         +1.8171         +0.2583         +0.2427
shift      fast    +5.8462         +5.7453         +0.0960         +0.0876
capture    slow    +1.2152         +1.1315         +0.2583         +0.2427
capture    fast    +5.6020         +5.4961         +0.0959         +0.0876
bist       slow    +0.1319         +0.1116         +0.2583         +0.2427
bist       fast    +1.8377         +1.8280         +0.0852         +0.0692
=========  ======  ==============  ==============  ==============  ==============

The worst functional paths are the same ones (``b_read_data[3]`` of a capture
buffer for setup, ``dm_sid[5]`` for hold). The stand-alone figures are 0.008
to 0.106 ns better. The reference registers account for 0.008 ns of that at
most (above), and the rest was not traced. Sign-off times with its own
extraction and the hand-off with the flow's, which is the likely cause, but no
run here compared the two extractions.

Timing views
------------

The views came out byte for byte equal to those of p21's earlier hand-off.
A slow view written with ``sg13g2_buf_1`` on ``clk`` and ``hclk`` was equal
too, so the view writer does not count a clock port's driving cell, and
leaving it out changes nothing with the present tool.

The first comparison timed the views without the block's derates and found
the clock to output 5% off at both ends (largest difference 0.208 ns at the
slow corner). The views' clock-to-output arcs carry no derate, and the check
now applies the block's derates to the view, as a top level must. The
integration notes say so. With the derates the largest difference is
0.0269 ns at the slow corner and 0.0100 ns at the fast one, on 240 ports:

========  ================  ===============  ==========  ============
Corner    Port              Figure           View (ns)   Routed (ns)
========  ================  ===============  ==========  ============
slow      ``rs_ready``      hold             1.0586      1.0830
slow      ``hresetn``       hold             0.2249      0.2468
slow      ``ahb_rdata[0]``  clock to output  1.8018      1.8217
slow      ``dm_data[0]``    setup            -0.9340     -0.9334
fast      ``rs_ready``      hold             0.5041      0.5132
========  ================  ===============  ==========  ============

The differences are of the timers. The router's own report of hold at
``dm_data[0]`` with no outside delay (-1.4077 ns) equals the view's (1.4065
ns) within 0.002 ns, while OpenSTA reads 1.4208 ns. Its clock arrival at the
register is 2.3489 ns against OpenSTA's 2.3618 ns. The check's tolerance is
0.030 ns, just above what p21 shows, and the integration notes ask for that
margin at the top. With 0.010 ns the check failed on 212 figures: 104 input
holds, 103 latest clocks to output and 4 input setups (up to 0.012 ns) at the
slow corner, and one input hold at the fast one.

Abstract
--------

::

   ok   ports: 271 netlist ports, 271 signal pins
   ok   pin edges: dm_* west; rs_*, ahb_*, hclk, hresetn east; clocks, resets, test and BIST south
   ok   pin layers: Metal3 on the west and east edges, Metal4 on the south edge
   ok   outline: abstract 3231.90 x 2154.60 um, routed DEF 3231.90 x 2154.60 um
   ok   TopMetal2 free: abstract: 0 pins or obstructions on TopMetal2 or TopVia2; routed DEF: 0 mentions in its vias, pins and wiring, 1 in a non-default rule, which draws nothing; GDS: 0 shapes on TopMetal2, 0 shapes on TopVia2
   ok   supply taps: 20 pin shapes on the tap list's 20 taps, 12 x 10 um
   ok   GDS supply pins: 20 TopMetal1 pin shapes in the GDS for 20 taps
   PASSED: abstract view

Bad inputs
----------

Each new check was given a bad input once and failed on it. The first three
are also faults of ``signoff/peq.toml``, and ``signoff run --only faults``
passed with them (12 of 12), so each also passes on a clean copy.

A functional SDC without ``create_clock hclk``, in ``check_handoff.py``::

   FAIL func fast: while reading: Warning 351: peq_func.sdc line 209, clock 'hclk' not found.
   FAIL func fast: while reading: Warning 473: peq_func.sdc line 248, no valid objects specified for -to.
   FAIL func fast: not applied as written: missing: set_clock_uncertainty -hold 0.0500 hclk
   FAIL func fast: and 395 more constraints not applied as written
   FAILED: 1 of 1 sessions

The fast view given as the slow one, in ``check_views.py``::

   slow: largest difference 2.5217 ns over 240 ports, tolerance 0.0300 ns
   FAIL slow ahb_addr[0] setup: view 0.5571 ns, routed 1.3663 ns

``peq.lef`` with ``dm_valid`` moved to the north edge, in
``check_abstract.py``::

   FAIL pin edges: dm_* west; rs_*, ahb_*, hclk, hresetn east; clocks, resets, test and BIST south; wrong: dm_valid on north
   FAILED: 1 checks (pin edges)

A functional SDC with ``clk`` at 6 ns, in ``check_handoff.py``::

   func     slow     -1.8681    0.2583  u_capture.gen_buffer[1].u_sram.b_read_data[3]$_SDFF_PP0_/D / u_capture.gen_buffer[1].u_sram.u_macro/A_DIN[13]
   FAIL func slow: setup slack -1.8681 ns at u_capture.gen_buffer[1].u_sram.b_read_data[3]$_SDFF_PP0_/D
   FAILED: 1 of 1 sessions

``peq.lef`` without ``ahb_sel``, then with an unknown line and a tap list
with a line of four fields, in ``check_abstract.py``::

   FAIL ports: 271 netlist ports, 270 signal pins; no pin for ahb_sel
   FAIL abstract read: macro peq, 273 pins, 6 obstructions; line 2247 not understood: PROPERTY unknown 1 ;
   FAIL tap list read: 20 taps in /var/cache/hand-build/bad/taps_short.txt; line 1 not understood: VDD north TopMetal1 352.160

A session record without one ``set_max_delay``, in ``handoff_sdc.py``::

   FAIL missing: set_max_delay -ignore_clock_latency -from {hclk} -to {clk} 8.0000
   FAIL func: 1 constraints differ from those of the session

A chain description short of one flop, in ``scan_chain_table.py``::

   FAIL chain 16 lists 749 flops for a length of 750
   FAIL scan_lockup_16 of chain 16 follows no flop of its chain

Before and after
----------------

============================  ============================================  ============================================
Hand-off                      Before (``813df8a``)                          After (``8636910``)
============================  ============================================  ============================================
Mode constraints              The project's files, which source sign-off's  One file a mode, resolved for the routed
                              helper                                        block, with the written reasons
Stand-alone timing            Not run                                       8 sessions in OpenSTA, every constraint
                                                                            applied, no negative slack
Views                         Written from constraints with a driving cell  The same bytes, written without it, and
                              on the clocks, not checked                    within 0.030 ns on 240 ports
Abstract                      Not checked                                   Checked against the netlist, the pin plan,
                                                                            TopMetal2 and the taps
Chains                        ``scan_chains.json``                          The same, and ``scan_chains.txt`` with the
                                                                            lockup latch's place
From a routed folder alone    Redoes synthesis and every stage              2 min 15 s, no stage redone
============================  ============================================  ============================================

Not done or not checked
-----------------------

* The views are optimistic against OpenSTA by up to 0.027 ns of input hold
  and 0.021 ns of clock to output at the slow corner. The check allows
  0.030 ns, and the margin is left to the top level.
* The view check covers the functional mode only, and not ``rst_n``, the scan
  ports or ``test_mode``, which have no budget there.
* The cause of the 0.008 to 0.106 ns between the stand-alone slacks and
  sign-off's was not traced beyond the reference registers.
* ``make ci`` does not build or check the hand-off. ``make signoff`` now runs
  ``check-handoff`` and ``check-views`` after its hand-off, but it was not run.
* The figures of ``doc/integration.rst`` are copied from the reports by hand,
  into one section, and must be copied again for a new layout.
