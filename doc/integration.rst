Yakushimari-PEQ integration notes
=================================

``peq`` is delivered as one hard block for the chip's top level. These notes
tell you what the hand-off contains and what the top level must provide around
the block: placement, supply, clocks, port timing, test and fill. The
behaviour at the ports is given in ``doc/interface.rst`` and the design itself
in ``doc/plan.rst``. Figures come from run p21 and its sign-off unless a row
names another source.

Hand-off views
--------------

``make handoff`` writes the views into ``build/peq/handoff`` from the routed
database. Each Liberty view is written by a run of its own that loads only its
corner's parasitics, so the fast view carries fast delays.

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
``peq_*.sdc``             The mode constraints (``peq_func``, ``peq_shift``,
                          ``peq_capture``, ``peq_bist``) and the files they source
``scan_chains.json``      Every chain in shift order, with its group, ports, length and
                          lockup latches
========================  ============================================================

Outline and layers
------------------

The block is 3,231.90 um wide and 2,154.60 um high. It uses Metal1 to TopMetal1, and TopMetal2 is left free over the whole block
for the chip's supply and routing. Signal pins stand on Metal3 on the west and
east edges and on Metal4 on the south edge. The north edge carries only supply
taps.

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

The layout carries filler cells but no metal or Activ fill. You must add fill
over the block at the top level and check density there, because the block's
DRC run did not check density.

Supply
------

The block has one supply pair. VDD and VSS each have ten taps: a 10 um
TopMetal1 pin where a grid strap meets the north or the south edge, at the x
positions below (``power_taps.txt`` of the flow). Land the chip's TopMetal2
on every tap.

====  ===============================================  ==================
Net   x of the taps (um)                               Edges
====  ===============================================  ==================
VDD   352.16, 992.16, 1,632.16, 2,272.16, 2,912.16     north and south
VSS   332.16, 972.16, 1,612.16, 2,252.16, 2,892.16     north and south
====  ===============================================  ==================

The block's static IR drop is measured from these taps, with each tap held at
the supply. The drop of the chip's grid up to the taps comes on top, so the
top level must budget it against the 2% limit.

==========================================  ==============  ==============  =========================
Workload                                    VDD             VSS             Source
==========================================  ==============  ==============  =========================
Functional, all lanes training at full      1.15%           1.10%           sign-off of p21
rate (193.2 mW)
Shift, 20 MHz, half the flops toggling      1.360%          1.333%          ``make checks``, p21
Shift at 1.25 times its power               1.701%          1.666%          ``make checks``, p21
==========================================  ==============  ==============  =========================

Shift is the heavier workload. At 1.25 times its power the block leaves 0.30%
of the 2% limit for the chip's grid up to the taps.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous to each other. Each has its own tree in
the block, and ``clk`` is split into three group trees that are balanced to
each other. The demodulators and the result receiver must balance their own
clocks to the block's insertion delay, which is given below as the mean
arrival at the block's registers.

=========  ========================  ========================  ============  ============
Clock      Mean arrival, slow        Mean arrival, fast        Largest       Skew, slow
                                                               (slow)
=========  ========================  ========================  ============  ============
clk        2.399 ns                  1.055 ns                  2.646 ns      0.286 ns
hclk       1.053 ns                  0.440 ns                  1.117 ns      0.030 ns
=========  ========================  ========================  ============  ============

The mean arrivals come from the sign-off of p21, and the largest arrival and
the skew from ``make checks`` on p21. The port budgets of the constraints
count from the mean arrival, so the budgets below are what the block leaves to
the logic outside it within one period.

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

Scan
----

Set ``test_mode`` high for scan. Every register then clocks on ``scan_clk``,
every clock gate is enabled from ``scan_en``, and the SRAM read data is masked
ahead of its registers, so no macro output is an X source in capture.
``scan_out`` is low while ``test_mode`` is low. The test controller's timing
is the one that the shift and capture constraints state: ``scan_in`` changes
40 ns after each rising edge of ``scan_clk``, ``scan_out`` is strobed 45 ns
after it, and ``scan_en`` changes only while ``scan_clk`` is low, at least
35 ns after its last falling edge and at least 15 ns before its next rising
edge.

The 24 chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 750 or 751
flops each, so a load takes 751 shift cycles. They form three shift groups of
eight chains, and every chain stays in its group. In shift each group clocks
one stagger step after the one before it, which spreads the shift current of
the three groups apart in time. In capture every group clocks on ``scan_clk``
directly.

=====  ==========  ===================================  ==============  ==============
Group  Chains      Mainly                               Mean arrival,   Mean arrival,
                                                        slow            fast
=====  ==========  ===================================  ==============  ==============
0      0 to 7      Gain unit, lanes 0 and 1, most of    2.49 ns         1.09 ns
                   capture control
1      8 to 15     Lanes 2 and 3, half of the           17.48 ns        7.45 ns
                   sequencer and of the store
2      16 to 23    Lanes 4 and 5, the other half of     32.34 ns        13.77 ns
                   the sequencer and of the store,
                   the AHB registers
=====  ==========  ===================================  ==============  ==============

The arrivals are those of the shift mode at sign-off of p21, counted from the
``scan_clk`` pin. Measured at the flops, the edges of successive groups are at
least 12.687 ns apart at the slow corner and 5.400 ns apart at the fast one
(``make checks``, p21). Chain 16 holds registers of both the fabric clock's
tree and the core tree of group 2, and passes between them through the lockup
latch ``scan_lockup_16``. No other chain passes between trees.

``scan_chains.json`` lists each chain's flops in shift order, from the flop
next to ``scan_in`` to the one next to ``scan_out``, so that your pattern
generator can read the chains without tracing the netlist. The routed netlist
was simulated shifting through every chain, with a shift, capture and shift
sequence, by ``make -f tools/sim.mk check-shift``.

Memory BIST
-----------

Raise ``mbist_en`` with ``test_mode`` low and ``clk`` running. The engine
finishes and returns the bursts it has already captured, clears every valid
bit and tests all 16 macros through their BIST ports. ``mbist_done`` and
``mbist_fail`` then stay high or low until you lower ``mbist_en``. The
register BIST_FAIL names any failing macro. The stored pre-equalizers are lost,
so software must write them again after a run.

What is not closed
------------------

Sign-off of p21 ends open on two locked throughput goals that are stated for
12 lanes, while the block has 6. At six lanes a symbol trains in 212 cycles and
a 128-symbol burst in 27,187 cycles (bench run ``test=workload``), which is
217.5 us at 125 MHz. Plan the demodulators' ranging schedule for that rate.
The README lists the known weaknesses of the verification.
