The kit's Liberty at sign-off, and a repair at the corners' capacitance
=======================================================================

Synthesis and every layout stage read the kit's own Liberty files
(``$PDK_ROOT/ihp-sg13g2/libs.ref``). Sign-off, left to its defaults, read the
standard cells and the 512x64 SRAM from the open flow platform's copies
instead, and the other two SRAMs from the kit. The platform's standard cells
are revision 0.1.3 and the kit's 0.1.4, and the older cells are faster. This
came out while the layout tool's timer and sign-off's were compared on the
routed layout of p13: on sign-off's own slow extraction the layout tool read
-0.11 ns where sign-off read +0.074 ns. OpenROAD on the same layout and
parasitics gave the same split by library alone::

  gen_lane[4].u_lane.scale_active to gen_lane[4].u_lane.side_product[39]
  kit's cells (0.1.4)        arrival 10.085 ns   slack -0.113 ns
  platform's cells (0.1.3)   arrival  9.784 ns   slack +0.181 ns

``signoff/peq.toml`` now names the kit's files for the three corners and for
the 512x64 SRAM. With them, ``signoff run --only slack,corners`` on p13
failed setup at the slow corner in the functional and BIST modes::

  FAIL  slack        82 of 84 items passed, 1084 s
          fail setup/func/slow_1p08V_125C: -0.11301 ns (at least 0), gen_lane[4].u_lane.scale_active$_DFFE_PP0P_/Q
            to gen_lane[4].u_lane.side_product[39]$_DFF_P_/D; 23 of 38548 endpoints miss, by 0.9008 ns in all

All 23 endpoints are products of the lanes' side multipliers
(``rtl/peq_lane.sv``, ``side_product``), whose operand select and 24 by 17 bit
multiply fill one cycle. Hold stayed met (+0.043 ns).

Cause
-----

The flow repaired timing on the nominal extraction at both corners (+0.053 ns
at the slow corner in p13), while sign-off times the slow corner with 1.12
times the nominal capacitance and the fast corner with 0.88 times. On the
flow's own extraction so scaled, p13 read -0.17 ns at the slow corner over 43
endpoints. Margins did not reach it. A setup margin of 0.27 ns on the routed
repair (runs eb, ec, eh, et, the last two at higher tool effort) stopped at
+0.07 ns nominal, since its rounds were undone for too little gain, and
margins of 0.3 ns at the tree and 0.25 ns at global route (o1, and o2 with
0.35 ns at placement) gave -0.13 and -0.16 ns at the scaled slow corner,
with 6 and 14 gcell edges over capacity. A synthesis held to 0.4 ns more
setup uncertainty (j1) overflowed global route on 60 edges and was stopped.

Fix
---

The routed repair (``flow/eco.tcl``) now ends with a repair at the corners'
capacitance. It extracts, writes the SPEF, scales the capacitance by 1.12 for
the slow corner and 0.88 for the fast one (``scripts/scale_spef.py``) and
reads each copy for its corner. It then lifts the fill, repairs setup with a
0.05 ns margin and hold with the routed repair's margin, places and fills
again, rips up the wires of every net on a changed or new cell and routes
them again, and extracts once more. The stage report times the same scaled
extraction, so that the continuous integration's gate judges the corners that
sign-off judges.

Clean build p14 at commit ``0be8bdc`` (the stages before the routed repair
repeat p13 exactly: 2 gcell edges over capacity at global route)::

  Stage eco, functional mode, parasitics extracted, with the capacitance scaled by slow 1.12 fast 0.88
  slow  setup worst slack 0.030 ns, hold worst slack 0.226 ns
  fast  setup worst slack 1.926 ns, hold worst slack 0.094 ns

==================================  ===============  ===============
Functional mode                     p13              p14
==================================  ===============  ===============
Slow setup, scaled capacitance      -0.17 ns         +0.030 ns
Fast hold, scaled capacitance       +0.05 ns         +0.094 ns
Slow setup, nominal                 +0.053 ns        +0.09 ns
Cells resized, setup / hold         none             253 / 53
Hold buffers added                  none             128
Nets rerouted by the corner repair  none             947
Router violations                   0                0
Cell and macro area                 4.635 mm2        4.637 mm2
==================================  ===============  ===============

The routed repair's own view of the global routes reads 54 gcell edges over
the adjusted capacity, all with free tracks, in p13 and p14 alike. It is
rebuilt from the detailed routes and is not the flow's global route count.

Sign-off of p14
---------------

``signoff run signoff/peq.toml -D build=build/p14`` in full at commit
``0be8bdc``, with the kit's Liberty files, took 80 minutes beside other runs::

  PASS  slack        84 of 84 items passed, 1585 s
  PASS  corners      18 of 18 items passed, 1588 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  power        4 of 4 items passed, 1722 s
  PASS  ir           2 of 2 items passed, 2109 s
  PASS  lvs          12 of 12 items passed, 2719 s
  PASS  rtl          7 of 7 items passed, 2750 s
  PASS  drc          3 of 3 items passed, 2886 s
  PASS  routing      6 of 6 items passed, 3398 s
  OPEN  goals        0 of 2 items passed, 0 s
  SIGNOFF OPEN peq (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The worst setup slack is +0.057 ns, a recovery check from the core reset
synchronizer to the sequencer's state (the worst setup check proper is a store
read at +0.059 ns), and the worst hold slack +0.091 ns. Power is 191.2 mW at
the functional workload and the static drop 1.186% on VDD and 1.235% on VSS.
The mutants are unchanged (28 of 30 and 18 of 20 caught, survivors 6, 15, 90
and 104). On p14 ``make checks`` and the netlist simulations of
``tools/sim.mk`` pass: hold buffers 1.180% of the cell area, clock skew
0.241 ns slow and 0.176 ns fast over ``clk``, shift gaps of at least 12.097 ns
slow and 5.186 ns fast, shift IR drop 1.694% and 1.735% at 1.25 times the
workload, and the reset-x, BIST and shift simulations.
