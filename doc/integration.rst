Yakushimari-PEQ integration notes
=================================

``peq`` is delivered as one hard block for the chip's top level. These notes
tell you what the hand-off contains and what the top level must provide around
the block: placement, supply, clocks, port timing, test and fill. The
behaviour at the ports is given in ``doc/interface.rst`` and the design itself
in ``doc/plan.rst``. Every figure that depends on the layout is collected in
the last section, *Figures of run rel6*, with the report that gave it, so that
the notes can follow a new layout by updating that section alone.

Hand-off views
--------------

``make handoff`` writes the views into ``build/peq/handoff`` from a routed
build folder (``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
``final.gds``, ``scan_chains.json`` and ``power_taps.txt``). It redoes no
layout stage, checks the abstract, and ends with a list of the files, their
sizes and their contents. Each Liberty view is written by a run of its own
that loads only its corner's parasitics, so the fast view carries fast delays.

========================  ============================================================
File                      Contents
========================  ============================================================
``final.gds``             Layout with the standard cells and SRAM macros merged in
``peq.lef``               Abstract view: outline, pins, and obstructions on Metal1 to
                          TopMetal1
``peq_slow.lib``          Timing view at 1.08 V, 125 C, with 1.12 times the extracted
                          capacitance
``peq_fast.lib``          Timing view at 1.32 V, -40 C, with 0.88 times the extracted
                          capacitance
``final.v``               Routed netlist with scan flops, lockup latch and clock trees,
                          without filler cells
``final.spef``            Parasitics with the kit's nominal extraction rules
``peq_slow.spef``,        Parasitics scaled as for the two timing views
``peq_fast.spef``
``peq_func.sdc``,         The constraints of the four modes, resolved for the routed
``peq_shift.sdc``,        block, each complete in itself
``peq_capture.sdc``,
``peq_bist.sdc``
``scan_chains.json``      Every chain in shift order, with its group, ports, length and
                          lockup latches
``scan_chains.txt``       The chains as a table: first and last flop, lockup latch and
                          group totals
``integration.rst``,      These notes and the interface guide
``interface.rst``
========================  ============================================================

Three targets check the hand-off as you receive it. Each runs on its own
cores (``HANDOFF_CPUS``, 12 to 14) with ``HANDOFF_THREADS`` (3) sessions or
threads, and fails on an input it cannot read.

=========================  ==========================================================  ==========
Target                     Check                                                       Time, p21
=========================  ==========================================================  ==========
``make handoff``           The abstract against the netlist, the pin plan, TopMetal2   2.3 min
                           and the supply taps (``scripts/check_abstract.py``)
``make check-handoff``     Each mode's SDC on ``final.v`` with the scaled SPEF at       4.6 min
                           both corners, in OpenSTA alone
                           (``scripts/check_handoff.py``)
``make check-views``       Each timing view against the routed block's own timing at   1.7 min
                           its ports (``scripts/check_views.py``)
=========================  ==========================================================  ==========

Outline and layers
------------------

The block is 3,231.90 um wide and 2,154.60 um high. It uses Metal1 to
TopMetal1, and TopMetal2 is left free over the whole block for the chip's
supply and routing. Signal pins stand on Metal3 on the west and east edges and
on Metal4 on the south edge. The north edge carries only supply taps.

============  ==============================================================
Edge          Ports
============  ==============================================================
West          ``dm_*``, at mid-height in the channel beside the capture macros
East          ``rs_*`` in the north half, ``ahb_*``, ``hclk`` and ``hresetn``
              in the south half
South         ``clk`` and ``scan_clk`` at the middle, then ``rst_n``,
              ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and
              ``mbist_*``
============  ==============================================================

``make handoff`` holds the abstract to this plan. The check reads every line of
``peq.lef`` and of the tap list, and fails on any line it does not understand
and on any of the following:

* a port of ``final.v`` that is not a pin of ``peq.lef`` with the same
  direction, or a signal pin that is not a port;
* a pin shape that does not touch its planned edge, or that lies on another
  layer than Metal3 (west and east) or Metal4 (south);
* a pin or obstruction of the abstract on TopMetal2 or TopVia2, a via, pin,
  blockage or wire on them in the routed DEF, or a shape on them in the GDS;
* a VDD or VSS pin shape that is not a 12 x 10 um TopMetal1 rectangle centred
  on an entry of ``power_taps.txt``, a tap of that list without such a shape,
  or a count of TopMetal1 pin shapes in the GDS other than the list's.

The routed DEF names TopMetal2 once, in the non-default rule of the clock
trees, which draws nothing, and the check reports that mention apart. The
abstract names TopVia2 only in the cumulative antenna ratio
(``ANTENNAMAXCUTCAR``) of some inputs on the west and south edges, which is a
figure and not a shape. The check was seen to fail on a copy of ``peq.lef``
with ``dm_valid`` moved to the north edge, on one with ``ahb_sel`` removed,
and on one with a line it does not know (``runs/21_handoff_checks.rst``).

The layout carries filler cells but no metal or Activ fill. You must add fill
over the block at the top level and check density there, because the block's
DRC run did not check density.

Supply
------

The block has one supply pair. VDD and VSS each have ten taps: a 12 x 10 um
TopMetal1 pin where a grid strap meets the north or the south edge, at the x
positions below (``power_taps.txt`` of the flow, set by the power grid's strap
pitch and offset). Land the chip's TopMetal2 on every tap.

====  ===============================================  ==================
Net   x of the taps (um)                               Edges
====  ===============================================  ==================
VDD   352.16, 992.16, 1,632.16, 2,272.16, 2,912.16     north and south
VSS   332.16, 972.16, 1,612.16, 2,252.16, 2,892.16     north and south
====  ===============================================  ==================

The block's static IR drop is measured from these taps, with each tap held at
the supply. The drop of the chip's grid up to the taps comes on top, so the
top level must budget it against the 2% limit. The block's own drop at each
workload is given in *Figures of run rel6*. Shift gives the larger drop.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous to each other. Each has its own tree in
the block, and ``clk`` is split into three group trees that are balanced to
each other. The demodulators and the result receiver must balance their own
clocks to the block's insertion delay, which is the mean arrival at the
block's registers (*Figures of run rel6*). The port budgets of the constraints
count from that arrival, so the budgets below are what the block leaves to the
logic outside it within one period.

===============================  =======  ===============  ================
Ports                            Clock    Outside, input   Outside, output
===============================  =======  ===============  ================
``dm_*``                         clk      5.2 ns           5.2 ns
``rs_*``                         clk      3.6 ns           3.6 ns
``mbist_en``, ``mbist_done``,    clk      4.0 ns           4.0 ns
``mbist_fail``
``ahb_*``, ``hresetn``           hclk     5.0 ns           5.0 ns
===============================  =======  ===============  ================

Each input is timed as driven by ``sg13g2_buf_4`` and each output with a load
of 20 fF, which stands for about 100 um of wire to a neighbour. A longer route
or a weaker driver at the top level takes from your side of the budget.

``rst_n`` is asserted asynchronously and released through a synchronizer on
each of ``clk`` and ``hclk``, so you can release it at any time. Hold it low
across at least two rising edges of ``clk``. ``hresetn`` must be released in
step with ``hclk``, since it is timed as an AHB input.

Mode constraints
----------------

Each ``peq_MODE.sdc`` of the hand-off holds the clocks, case analysis, port
budgets and exceptions of one mode, resolved for the routed block, and needs no
other file. It is written from a session that reads the project's constraints
of that mode on the routed database, with both corners' scaled parasitics and
propagated clocks. The session records what each command of the project's
constraints sets, so each group of lines keeps the comment and the written
reason that stood above its command. Two exceptions that the timer merges into
one keep both reasons. The written file is then held, constraint by
constraint, to everything that the session holds, and ``make handoff`` fails
if the two differ.

Note the following where the files differ from the project's constraints:

* A port budget counts from the clock arrival at the register that
  ``-reference_pin`` names. It is the register nearest the mean arrival of
  the clock's registers at both corners, so one file serves both corners.
  Sign-off, which times one corner at a time, picks it for each corner. In
  rel6 the register of the hand-off is clocked at most 0.012 ns away from
  sign-off's in any mode and corner (sign-off's timing reports), so the choice
  moves the slack of a port path by no more than that.
* ``set_driving_cell`` names the cell without its library, because the
  library's name is the corner's and would stop the other corner.
* The file starts with ``set_units -time ns -capacitance pF``, so a session
  whose libraries use other units warns.
* The derates for cells and nets are written as one line for early and one
  for late. Without ``-cell_delay`` or ``-net_delay`` these apply to both, and
  not to timing checks.
* Every clock is propagated, and the file says so at its end.

The shift file is 1.5 MB, because its hold exceptions list the registers and
pins of each group. To time a mode as the block's own checks do, read into
OpenSTA:

1. the kit's cell and SRAM Liberty files of one corner;
2. ``final.v``, with ``peq`` linked;
3. ``peq_slow.spef`` or ``peq_fast.spef``;
4. the mode's SDC, with ``sta_recovery_removal_checks_enabled`` set to 1, as
   sign-off times recovery and removal.

``make check-handoff`` does exactly this for every mode and corner. It fails on
any message while the SDC is read, on a constraint that the timer does not
hold as the file writes it (it writes the constraints back and compares them
one by one), and on a negative setup or hold slack. It was seen to fail on a
functional SDC without ``hclk`` and on one with the period of ``clk`` cut to
6 ns. The slacks it reads are given in *Figures of run rel6*, beside
sign-off's. In rel6 its setup slacks are 0.012 to 0.080 ns smaller than
sign-off's, except in the functional and BIST modes at the fast corner, where
they are 0.001 ns larger. Its hold slacks are 0.008 ns larger at the slow
corner and 0.002 ns smaller at the fast corner. Sign-off times with its own
extraction and the hand-off with the flow's, and the choice of reference
registers accounts for at most 0.012 ns of the difference.

Timing views
------------

Each view is written from the functional constraints of the hand-off without
a driving cell on ``clk`` and ``hclk``, in a session with its corner alone.
Its setup and hold arcs include the block's 5% derates. Its clock-to-output
arcs do not, so you must derate the ``peq`` instance as the block's
constraints do (0.95 early and 1.05 late on cell and net delays), which is
the same as for your own cells.

``make check-views`` times a top level that holds only ``peq`` as the view,
with zero delay outside each port, and the routed block with its netlist and
parasitics in the same way, both in OpenSTA. It compares, at each corner, the
setup and hold of every budgeted input and the latest and earliest clock to
output of every budgeted output, 240 ports in all. ``mbist_en`` is held by
case analysis in functional mode, and 28 ports have no budget there
(``rst_n``, ``scan_clk``, ``scan_en``, ``scan_in`` and ``test_mode``), so
these are not compared. The check fails on a difference over 0.030 ns. It was
seen to fail with the fast view given as the slow one.

The views are written by the router's timer, whose clock tree delays come out
shorter than OpenSTA's. The views therefore state input hold up to 0.016 ns
smaller (``dm_sid[1]``), and latest clock to output up to 0.012 ns shorter
(``rs_data[5]``), than OpenSTA reads on the routed block at the slow corner
(``make check-views`` of rel6). Keep that much margin for hold at ``peq``'s
inputs and for setup at its outputs, or time the top flat with ``final.v`` and
the SPEF. The table gives a few ports of rel6.

=======  ================  ===============  ==========  ============
Corner   Port              Figure           View (ns)   Routed (ns)
=======  ================  ===============  ==========  ============
slow     ``dm_data[0]``    setup            -0.0123     -0.0123
slow     ``dm_data[0]``    hold             0.5869      0.5958
slow     ``rs_ready``      hold             0.7890      0.8023
slow     ``ahb_addr[0]``   setup            1.6229      1.6204
slow     ``hresetn``       hold             0.3006      0.3095
slow     ``dm_ready``      clock to output  3.1358      3.1423
slow     ``rs_data[0]``    clock to output  2.9357      2.9459
slow     ``ahb_rdata[0]``  clock to output  1.8014      1.8073
fast     ``dm_data[0]``    setup            -0.1541     -0.1529
fast     ``dm_data[0]``    hold             0.4554      0.4598
fast     ``rs_ready``      hold             0.5094      0.5127
fast     ``dm_ready``      clock to output  1.4585      1.4621
fast     ``ahb_rdata[0]``  clock to output  0.7424      0.7458
=======  ================  ===============  ==========  ============

Clock to output is the latest arrival. Setup and hold are counted from the
clock edge at the port, so a negative setup means data may arrive after that
edge.

Test
----

This section is the tester's reference for scan and memory BIST.

Scan shift
~~~~~~~~~~

Set ``test_mode`` high for scan. Every register then clocks on ``scan_clk``,
every clock gate is enabled from ``scan_en``, and the SRAM read data is masked
ahead of its registers, so no macro output is an X source in capture.
``scan_out`` is low while ``test_mode`` is low.

The 24 chains run from ``scan_in[i]`` to ``scan_out[i]``. A load takes as
many shift cycles as the longest chain has flops (*Figures of run rel6*). A
shorter chain takes the surplus bits first, and they fall out at
``scan_out``. Drive the pins as the
shift and capture constraints state:

==================  ===============================================================
Signal              Timing
==================  ===============================================================
``scan_clk``        20 MHz, a period of 50 ns
``scan_in``         Changes 40 ns after each rising edge of ``scan_clk``
``scan_out``        Strobed 45 ns after each rising edge, 5 ns before the next
``scan_en``         Changes only while ``scan_clk`` is held low, at least 35 ns
                    after its last falling edge and at least 15 ns before its next
                    rising edge
Functional inputs   Change 40 ns after each rising edge, as ``scan_in``
Functional outputs  Strobed 45 ns after each rising edge, as ``scan_out``
==================  ===============================================================

Raise ``scan_en`` to shift. The strobe before the first shift edge reads the
flop next to ``scan_out``, and each shift edge moves every chain one flop
towards ``scan_out``. Keep ``rst_n`` and ``hresetn`` high from the start of a
load to the end of its unload. In test mode both reset registers directly, so
either would clear part of the chains. The netlist shift simulation
(``make -f tools/sim.mk check-shift``) holds them high.

Shift groups and stagger
~~~~~~~~~~~~~~~~~~~~~~~~

The chains form three shift groups of eight (chains 0 to 7, 8 to 15 and 16 to
23), and every chain stays in its group. In shift, group 0 clocks on
``scan_clk`` through its root mux, group 1 one stagger step later and group 2
two steps later, which spreads the shift current of the three groups apart in
time. The edges of successive groups must stay at least 5 ns apart at the
flops at both corners, and ``make checks`` holds them to it. The measured
spacing and arrivals are in *Figures of run rel6*.

You need not follow the stagger. Group 2's edge reaches its flops well before
``scan_in`` changes at 40 ns, and every chain's last flop has changed well
before the strobe at 45 ns. The shift constraints time both, against group 0
for the ports.

Lockup latch
~~~~~~~~~~~~

Chain 16 is the one chain that passes from one clock tree to another. It
starts with the registers on the fabric clock's tree (the fabric side of the
AHB unit and the fabric reset synchronizer), which belong to group 2 because
the fabric root carries group 2's test clock, and it goes on through group
2's core tree. Both trees carry the same test clock in shift, but the fabric
stretch is clocked about 0.5 ns ahead of the rest of group 2 at the slow
corner (see the shift group arrivals in *Figures of run rel6*). The last flop
of the fabric stretch would change its output before the first flop of the
core stretch is clocked, and that flop would take the new bit in the same
edge. The lockup latch ``scan_lockup_16``
(``sg13g2_dllrq_1``, transparent while its clock is low, clocked from the
fabric tree) therefore holds the last fabric bit for half a period. Its place
in the chain is given in ``scan_chains.txt``. The latch adds no shift cycle,
so you count only flops.

Capture
~~~~~~~

Lower ``scan_en`` in the same window as you raised it, while ``scan_clk`` is
held low. With ``scan_en`` low every group root takes ``scan_clk`` directly,
without the stagger, so one rising edge of ``scan_clk`` captures into every
register of the three groups at once. The capture cycle has the same waveform
and port timing as a shift cycle. Strobe ``scan_out`` 45 ns after the capture
edge for the first bit of the unload, then raise ``scan_en`` for the next
load.

In test mode the core reset is ``rst_n`` itself, without its synchronizer.
Hold ``rst_n`` low across at least one rising edge of ``scan_clk`` to reset.

Memory BIST
~~~~~~~~~~~

Raise ``mbist_en`` with ``test_mode`` low and ``clk`` running. The engine
finishes and returns the bursts it has already captured, clears every valid
bit and tests all 16 macros through their BIST ports. ``mbist_done`` and
``mbist_fail`` then stay high or low until you lower ``mbist_en``, and
``mbist_done`` falls within six ``clk`` cycles after that. ``mbist_en`` is
timed against ``clk`` with 4.0 ns outside the block, and so are the two
results, so drive and sample them on ``clk``. The register BIST_FAIL names any
failing macro. The stored pre-equalizers are lost, so software must write them
again after a run. ``peq_bist.sdc`` is the mode of a run.

Chain description
~~~~~~~~~~~~~~~~~

``scan_chains.json`` holds one object with the key ``chains``, a list with one
entry a chain:

============  ==================================================================
Key           Value
============  ==================================================================
``index``     Chain number, 0 to 23
``group``     Shift group, 0 to 2
``scan_in``   Input port of the chain
``scan_out``  Output port of the chain
``length``    Number of flops
``lockup``    Names of the chain's lockup latches, which are not among the flops
``cells``     Flop instance names in shift order, from the flop next to
              ``scan_in`` to the one next to ``scan_out``
============  ==================================================================

The names are those of ``final.v`` without the escape of Verilog, so
``u_gain.h_ring[22][4]$_DFFE_PP0P_`` stands for
``\u_gain.h_ring[22][4]$_DFFE_PP0P_``.
``scan_chains.txt`` lists each chain's first and last flop and the flop that
its lockup latch follows, and ``make -f tools/sim.mk check-shift`` shifts
through every chain of the routed netlist.

As an example, chain 0 of rel6 is in group 0 and holds 750 flops, and the load
is 751 shift edges long, so the chain takes one surplus bit. Its first flop
``u_gain.u_rsqrt.product2[15]$_DFF_P_`` takes ``scan_in[0]``, and its last flop
``u_gain.h_ring[22][4]$_DFFE_PP0P_`` drives ``scan_out[0]`` through the
``test_mode`` gate (``scan_chains.txt`` of rel6). Flops are counted from
``scan_in``, so flop 750 is the last one. A bit applied 40 ns after an edge is
taken at the next edge.

================  ===============================================  =======================================
Period after      Applied at ``scan_in[0]``                        Strobed at ``scan_out[0]``
================  ===============================================  =======================================
Capture edge      Surplus bit                                      Flop 750, ``u_gain.h_ring[22][4]``
Shift edge 1      Bit for flop 750, ``u_gain.h_ring[22][4]``       Flop 749
Shift edge k      Bit for flop 751 - k                             Flop 750 - k
Shift edge 749    Bit for flop 2                                   Flop 1, ``u_gain.u_rsqrt.product2[15]``
Shift edge 750    Bit for flop 1, ``u_gain.u_rsqrt.product2[15]``  Surplus bit
================  ===============================================  =======================================

Shift edge 751 completes the load, and the next rising edge, with ``scan_en``
low, is the capture.

What is not closed
------------------

Sign-off of rel6 ends in SIGNOFF PASS, and every project check of the run
passed, the hand-off checks and the netlist simulations among them. What stays
open for the chip is the engine's rate at six lanes. A 128-symbol burst trains
in 27,187 cycles, which is 217.5 us at 125 MHz. This and the cycles a symbol
are bench figures, given in the README's targets table, and they meet the
locked goals as restated for six lanes, which sign-off holds them to. Plan the
demodulators' ranging schedule for that rate. The timing views are optimistic
against OpenSTA by up to 0.016 ns of input hold and 0.012 ns of clock to
output (*Timing views*). At 1.25 times the shift power the block's own IR drop
leaves 0.250 points of the 2% limit for the chip's grid (*Figures of run
rel6*). The README lists the known weaknesses of the verification.

Figures of run rel6
-------------------

These figures come from run rel6, one ``make signoff`` at commit ``e904646``,
and from its sign-off (``runs/26_release.rst``). The project's checks and the
hand-off checks ran in the same run, on the same layout, after sign-off.

Clock arrival at the block's registers, in functional mode:

=========  ==============  ==============  ============  ============  ===============================
Clock      Mean, slow      Mean, fast      Largest,      Skew, slow    Source
                                           slow
=========  ==============  ==============  ============  ============  ===============================
clk        1.728 ns        0.858 ns        2.101 ns      0.347 ns      mean: sign-off; others:
                                                                       ``make checks``
hclk       1.024 ns        0.433 ns        1.124 ns      0.052 ns      as above
=========  ==============  ==============  ============  ============  ===============================

Scan chains and shift groups (``make check``, ``scan_chains.txt``):

==========================================  ==========================================
Figure                                      rel6
==========================================  ==========================================
Chain lengths                               750 and 751 flops (chains 1, 3, 5, 7, 9,
                                            11, 13, 15, 18, 21 and 23 hold 751)
Load length                                 751 shift cycles
Flops a group                               6,004, 6,004 and 6,003
Lockup latch                                ``scan_lockup_16``, after flop 119 of
                                            chain 16 (``u_ahb.ahb_rdata[27]``),
                                            which ends the fabric stretch
==========================================  ==========================================

Shift group arrivals and stagger. The mean arrivals are those of the shift
mode at sign-off, counted from the ``scan_clk`` pin. The fabric stretch is the
119 flops and the lockup latch of group 2 that sit on the fabric clock's tree.
The spacing is the gap between the latest edge of one group and the earliest
of the next at the flops, with the pessimism of their shared clock path
removed, from ``make checks`` (``build/peq/checks/clocks.log``).

=====================================  ==============  ==============
Figure                                 Slow            Fast
=====================================  ==============  ==============
Group 0 mean arrival                   2.00 ns         1.03 ns
Group 1 mean arrival                   17.06 ns        7.35 ns
Group 2 mean arrival                   31.61 ns        13.57 ns
Group 2 fabric stretch mean arrival    31.14 ns        13.28 ns
Group 0 to group 1                     13.670 ns       5.615 ns
Group 1 to group 2                     12.943 ns       5.395 ns
Group 2 to next 0                      18.174 ns       36.374 ns
=====================================  ==============  ==============

Static IR drop from the taps:

==========================================  ==============  ==============  =========================
Workload                                    VDD             VSS             Source
==========================================  ==============  ==============  =========================
Functional, all lanes training at full      1.21%           1.14%           sign-off of rel6
rate (194.7 mW)
Shift, 20 MHz, half the flops toggling      1.400%          1.206%          ``make checks``, rel6
Shift at 1.25 times its power               1.750%          1.508%          ``make checks``, rel6
==========================================  ==============  ==============  =========================

At 1.25 times the shift power the block leaves 0.250 points of the 2% limit
for the chip's grid up to the taps.

Worst slack of each mode. The stand-alone figures are those of
``make check-handoff`` on the hand-off of rel6. Sign-off's are those of its
timing reports for each mode and corner, whose least values are
``setup_slack_ns`` and ``hold_slack_ns`` of ``runs/signoff.csv`` as rel6
wrote it.

=========  ======  ==============  ==============  ==============  ==============
Mode       Corner  Setup, alone    Setup,          Hold, alone     Hold,
                                   sign-off                        sign-off
=========  ======  ==============  ==============  ==============  ==============
func       slow    +0.032 ns       +0.044 ns       +0.286 ns       +0.278 ns
func       fast    +1.721 ns       +1.720 ns       +0.056 ns       +0.058 ns
shift      slow    +1.193 ns       +1.250 ns       +0.286 ns       +0.278 ns
shift      fast    +5.405 ns       +5.424 ns       +0.056 ns       +0.058 ns
capture    slow    +0.646 ns       +0.726 ns       +0.286 ns       +0.278 ns
capture    fast    +5.234 ns       +5.257 ns       +0.056 ns       +0.058 ns
bist       slow    +0.032 ns       +0.044 ns       +0.286 ns       +0.278 ns
bist       fast    +1.721 ns       +1.720 ns       +0.056 ns       +0.058 ns
=========  ======  ==============  ==============  ==============  ==============

The worst functional setup path at the slow corner is the same in both, from
the input ``rs_ready`` to ``u_seq.rs_data[14]``, timed with the 3.6 ns budget
outside the block. The worst functional hold path at the fast corner is also
the same in both, from ``u_mbist.read_q[0]`` to the BIST read enable of lane
2's SRAM at ``B_BIST_REN``.
