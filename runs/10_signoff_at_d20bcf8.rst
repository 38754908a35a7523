Sign-off with the scan test's group 0 check
===========================================

The bench's scan test used to see the shift clocks of groups 1 and 2 only: at
the end of a shift it reads ID, which the fabric root answers on group 2's
shift clock, and CONFIG, which crosses to group 1. The capture buffers, the
gain unit and the BIST controller hang on group 0, and nothing in the test
depended on them, so a group 0 shift clock that stopped in shift passed the
RTL bench. The test now also raises ``mbist_en`` at the end of the shift and
reads STATUS until bit 5 (BIST running) is set, within 40 reads. The march is
left running, since the resets that end the shift stop it.

A copy of the RTL in which group 0's test clock is ``scan_clk`` gated by
``scan_en`` low (so that it stops in shift only) fails the new check, and the
RTL passes it::

  fail run/test=scan: BENCH FAIL: cycle 10750, 86001.9 ns: BIST requested in shift
    never showed running in 40 STATUS reads (last 00000000): group 0 shift clock not
    following scan_clk

  BIST requested in shift: STATUS 00000020, left running until the resets

A first version also waited for the run to end after ``mbist_en`` fell. It
failed on the RTL, whose march runs to its end once started, which
``doc/interface.rst`` (Memory BIST) allows: the test ends, updates STATUS and
leaves ``mbist_done`` low. That wait was taken out, since a full march at the
scan clock would take about 13,000 more cycles and adds nothing for the clocks.

``signoff run signoff/peq.toml -D build=build/p13`` in full, on the routed
layout of p13 (commit ``f6188cd``, unchanged since) with the bench of commit
``d20bcf8``, took 65 minutes::

  PASS  bench        14 of 14 items passed, 75 s
  PASS  mutants      2 of 2 items passed, 613 s
  PASS  equiv        6 of 6 items passed, 786 s
  PASS  slack        84 of 84 items passed, 2246 s
  PASS  ir           2 of 2 items passed, 2930 s
  PASS  rtl          7 of 7 items passed, 3625 s
  PASS  lvs          12 of 12 items passed, 3636 s
  PASS  drc          3 of 3 items passed, 3836 s
  PASS  routing      6 of 6 items passed, 3903 s
  OPEN  goals        0 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN peq (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every figure is that of the previous full run on p13 (``runs/signoff.csv``,
which the record check compares): setup slack +0.074 ns, hold slack +0.062 ns,
188.8 mW, static IR drop 1.172% on VDD and 1.219% on VSS. Mutants: 28 of 30 and
18 of 20 caught, one proved equivalent, and the same four survive (6, 15, 90
and 104). The RTL comparison proves 16,570 of 18,005 registers' next states
and leaves the rest to 64 random runs of 20,000 cycles, as before. The order
of the group edges in shift is still not seen by the bench.

Corner capacitance in the clock check and the hand-off views
------------------------------------------------------------

Sign-off's corners check notes that the kit's extraction rules are nominal,
and times its slow corner with 1.12 times their capacitance and its fast corner
with 0.88 times::

  PASS  corners      18 of 18 items passed, 2275 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The clock check and the hand-off timing views read the flow's nominal SPEF at
both corners. From commit ``0f90716`` each reads a copy with the capacitance
scaled alike (``scripts/scale_spef.py``, resistance unchanged). The script
stops on a net header or a capacitance it cannot read, as seen on a net header
without its total and on a capacitance given as a triplet. On the routed
layout of p13 the clock limits still pass:

==========================  ===============  ================
Clock check on p13          Nominal SPEF     Scaled per corner
==========================  ===============  ================
clk insertion, slow (max)   2.622 ns         2.721 ns
clk skew, slow / fast       0.236 / 0.175    0.240 / 0.176 ns
hclk insertion, slow (max)  1.329 ns         1.375 ns
hclk skew, slow / fast      0.046 / 0.016    0.053 / 0.014 ns
Shift gap, slow (least)     12.120 ns        12.097 ns
Shift gap, fast (least)     5.173 ns         5.186 ns
==========================  ===============  ================

The layout tool's own timer, which makes the hand-off views, reads setup lower
than sign-off's on the same layout. At the slow corner in functional mode it
reads -0.17 ns on the scaled SPEF (``build/peq/handoff/slow.log``) and
-0.11 ns on sign-off's own slow extraction, where sign-off reads +0.074 ns; at
nominal capacitance it reads +0.05 ns. Hold at the fast corner reads +0.05 ns
against +0.062 ns at sign-off. Of the 0.24 ns between the two readings at
the slow corner, about 0.18 ns remained with both on sign-off's extraction and
0.06 ns lay in the extractions. The 0.18 ns was later traced to the Liberty
files, not to the timers: sign-off had read the open flow platform's older
copies of the standard cells, where the flow reads the kit's own
(``11_kit_liberty_and_corner_repair.rst``, which also makes the flow's last
repair aim at the scaled corners).
