Clock skew and global route overflow
====================================

Run p12 missed the clock skew limit over ``clk`` (0.521 ns against 0.5 ns at
the slow corner) and left 18 gcell edges over capacity after global route.
The runs below start from the netlist of p12, which the frozen RTL gives, and
end in run p13, a clean build at commit f6188cd.

Clock skew
----------

The tree builder had ``-max_skew 0.4`` and ``-useful_skew 0.2``. Its log of
p12 shows what it did with them:

::

  [WARNING CTS-0912] The tree of _001035_ has a skew of 308.3 ps, and routing may add 104.4 ps. That passes -max_skew.
  [WARNING CTS-0912] The tree of _001036_ has a skew of 355.4 ps, and routing may add 96.4 ps. That passes -max_skew.

Each group's tree spent up to 0.36 ns of skew, and the SRAM clock pins came
0.2 to 0.3 ns before their group's flops. Two tree stages were run on the
placement of p12 and routed through the repair, with the group balance as
before (routed, extracted, ``make check-clocks``):

=====================  ===========  =================  =================
Run                    p12          q1                 q2
=====================  ===========  =================  =================
-max_skew, useful      0.4, 0.2     0.2, 0.1           0.15, 0
Tree skew (builder)    308-355 ps   65-118 ps          33-87 ps
clk skew, slow         0.521 ns     0.151 ns           0.218 ns
clk skew, fast         0.268 ns     0.093 ns           0.120 ns
clk insertion, slow    2.456 ns     2.120 ns           2.503 ns
Slow setup, routed     +0.059 ns    -0.003 ns          +0.077 ns
Fast hold, routed      +0.060 ns    +0.052 ns          +0.060 ns
=====================  ===========  =================  =================

q2 keeps the most setup slack and spends no skew on timing, so the flow now
builds each tree with ``-max_skew 0.15`` and no useful skew (commit 2545fd3).
Since the trees are now built flatter, the balance behind the early roots can
need more buffers: one placement below left group 1 0.58 ns early, which took
seven, so the limit is now ten.

Global route overflow
---------------------

In p12 and q2 the edges over capacity lay at the west face of the store
column, at the corners of the banks and the mouths of their pin channels,
mostly on Metal1 and Metal2. The nets through them are the banks' read data
and the read multiplexer's wires between one pair's channel and the next,
which can only pass a bank along its face or over it on TopMetal1, and
registers that the placer packed against the face. From the congestion report
of q2, pair 2's channel mouth:

::

  violation type: Horizontal congestion
  	srcs: ... net:u_store.gen_macro\[5\].u_sram.read_data\[17\] net:u_store.gen_macro\[5\].u_sram.read_data\[1\]
  	comment: capacity:20 usage:21 congestion:1
  	bbox = (2620.8000, 835.2000) - (2628.0000, 842.4000) on Layer -

A strip of 15 um along the face is now kept free of cells. With it the
overflow moved with the placement seed, and a lower target density of the
placer lowered it for each of three seeds (global route after its repair):

================================  =========  =========  =========
Floorplan and density             Seed 1     Seed 2     Seed 3
================================  =========  =========  =========
p12 floorplan, 0.62 (q2)          24         not run    not run
Face strip 15 um, 0.62            9 (q3)     144 (q4)   217 (q5)
Face strip 15 um, 0.50            2 (q6)     10 (q7)    145 (q8)
================================  =========  =========  =========

A 30 um strip was worse: 75 edges on seed 1 at a density of 0.62, and 109,
16 and 133 edges on seeds 1 to 3 at 0.50 (runs q9 to q11). So was a bank
column moved 3.84 um west onto the router's 7.2 um grid (376 edges on seed 1). Routability-driven
placement and 150 rounds of global route in place of 50 changed no count. The
hot spots of the bad seeds lie elsewhere, beside the capture channel and along
the west end of the middle lane row's strips as well as at the store column,
so the count depends on the draw more than on one place. The flow keeps the
default seed, the strip and a density of 0.50 (commit f6188cd).

Run p13
-------

p13 is the clean build at commit f6188cd (``make route gds check handoff``).

=====================  ===========  ===========
Run                    p12          p13
=====================  ===========  ===========
Global route overflow  18 edges     2 edges
Router violations      0            0
Slow setup, routed     +0.059 ns    +0.053 ns
Fast hold, routed      +0.060 ns    +0.055 ns
Placed utilization     56.8%        56.9%
=====================  ===========  ===========

The two edges left are one track each over the adjusted capacity of Metal2,
west of the face strip at the top of pair 3's channel (x 2,549 and 2,578 um,
y 360 um), where the wires from that channel turn north to pair 2. The
detailed router clears them. They stand in ``signoff/pending`` as
``flow_overflow``.

Sign-off of p13
---------------

``signoff run signoff/peq.toml`` ran in full on p13 at commit f6188cd, with
``--record``, in 57 minutes:

::

  PASS  mutants      2 of 2 items passed, 495 s
  PASS  electrical   37 of 37 items passed, 1522 s
  PASS  slack        84 of 84 items passed, 1614 s
  PASS  ir           2 of 2 items passed, 2267 s
  PASS  lvs          12 of 12 items passed, 3003 s
  PASS  drc          3 of 3 items passed, 3222 s
  PASS  routing      6 of 6 items passed, 3379 s
  OPEN  goals        0 of 2 items passed, 0 s
  SIGNOFF OPEN peq (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``): setup slack +0.074 ns, from a store bank's read
data to its read register (``u_store.gen_macro[6]``, A_DOUT[21]), where p12
had +0.242 ns with the SRAM clocks 0.27 ns early; hold slack +0.062 ns; 188.8
mW at the functional workload; static IR drop 1.172% on VDD and 1.219% on VSS;
2.555 mm2 of cells. Mutants: 28 of 30 and 18 of 20 caught, one proved
equivalent; survivors 6, 15, 90 and 104. Mutant 11 of p12 is caught by the
bench's scan test, which now reads the register interface at the end of a
shift (commit 521f006).

The project's own checks on p13 (``make checks`` and ``tools/sim.mk`` with
``NETSIM_NETLIST`` and ``NETSIM_FINAL`` set to ``build/p13/final.v``):

::

  PASS hold buffers: 2078 cells, 29159.2 um2, 1.141% of the cell area (2555134 um2), limit under 2.0%
  PASS: 4 synchronizer bits connect their stages directly
  PASS func slow clk insertion: mean 2.480 ns, max 2.622 ns, limit 3.000 ns
  PASS func slow clk skew: 0.236 ns (2.386 to 2.622 ns), limit 0.500 ns
  PASS func fast clk skew: 0.175 ns (1.021 to 1.196 ns), limit 0.500 ns
  PASS shift slow gap g1 to g2: 12.120 ns, at least 5.000 ns
  PASS shift fast gap g1 to g2: 5.173 ns, at least 5.000 ns
  PASS shift VDD: 1.349% at the workload, 1.686% at 1.25 times, limit 1.600% (2.000% at 1.25 times)
  PASS shift VSS: 1.377% at the workload, 1.722% at 1.25 times, limit 1.600% (2.000% at 1.25 times)
  reset-x on build/p13/final.v: PASS
  bist on build/p13/final.v: PASS
  shift on build/p13/final.v: PASS

The hold buffers rose from 0.881% to 1.141% of the cell area with the flatter
trees. The fast corner's gap from group 1 to group 2 fell from 5.519 to 5.173
ns, since group 1's tree took one balance buffer more than group 2's.

``runs/final.png`` is the routed layout of p13, drawn from ``build/p13/eco.def``
by ``flow/image.tcl`` at 5 um a pixel (``IMAGE_RESOLUTION=5``, routes shown).
