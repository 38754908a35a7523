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
