Surviving mutants 15, 6, 104 and 90
===================================

Sign-off's mutants check at ``59be756`` catches 28 of the 30 mutants drawn
over all modules and 18 of the 20 drawn in control logic, one of them proved
equivalent (``signoff run signoff/peq.toml --only mutants``, run so-mut). Four
survive. Each was taken in turn, first for a test that the bench can see it
with, then for a proof or a bench check that the state it needs is never
reached.

==========  =========================================  ======================================  ===============
Mutant      Change                                     Done                                    Result
==========  =========================================  ======================================  ===============
15          Test enable of the stagger gate tied low   Proof of the clock unit against RTL     Equal
6           ``cap_full[1]`` left out of the BIST       Reasoning, whole-design proof tried     Open
            drain wait
104         ``pshift`` of the gain unit loaded in      Reasoning, whole-design proof tried     Open
            every cycle
90          ``start_in`` of lane 0 without reset       Bench check of the reset pulse          Unreachable
==========  =========================================  ======================================  ===============

The mutant copies are written at run time by
``tests/cases/mutants/make_mutant.py``, which applies the change to a copy of
``rtl/`` and stops if the text it replaces has moved. It also writes the caught
mutants 2, 10 and 11, which serve as bad inputs. ``rtl/`` is not changed. On
a copy of ``rtl/`` with one space added inside the stagger gate's test enable
connection it stops::

   FAIL mutant 15: 0 matches in /var/cache/wt-mut-build/movedrtl/peq_clocks.sv for '.enable(scan_en),'

Mutant 15, stagger gate
-----------------------

``u_stagger_gate`` has both its enable and its test enable on ``scan_en``. The
gate's latch takes the OR of the two, so tying the test enable low changes
nothing while the enable carries the same net, in every mode. No test can see
it. ``make check-mutants`` synthesizes ``peq_clocks`` from the mutant copy and
proves it equal to ``peq_clocks`` of the RTL, with ``scan_en`` and
``test_mode`` free, so shift and capture are inside the proof. The same target
then runs mutant 11, which cuts the stagger chain at stage 17 of step 1 and
which sign-off's scan run catches, through the same proof, and passes only if
that proof fails::

   $ make check-mutants
   MUTANT 15 PASS: exit 0 as expected
   MUTANT 11 PASS: exit 1 as expected

Mutant 11 differs at ``clk_group[1]``, the group 1 root. Glitches on the clock
roots are outside this proof, because the unit's gate and multiplexers count as
several clocks (``tools/README.rst``, section Mutant proofs). The mutant still
survives in sign-off, whose own analysis does not count it as proved.

Mutant 90, lane start without reset
-----------------------------------

``start_in`` loads ``gain_filter_start`` at every clock edge. While the core is
in reset the gain unit holds ``gain_filter_start`` low, so the mutant's
``start_in`` is cleared by the first rising edge inside the reset.
The interface requires ``rst_n`` low across at least two rising edges of
``clk``, or one of ``scan_clk`` in test mode (Yakushimari-PEQ interface,
section Resets), so the mutant can differ only before the first reset, when no
output is judged, or after a reset pulse the interface forbids. A whole-design proof after reset was
tried, but the checker takes a register without reset as free after the
reset, which is the mutant itself, and it reported a difference at lane 0's
SRAM read enable.

The bench now fails any reset pulse shorter than the interface allows. All
nine runs pass with it (``signoff --only bench``, 10.2 s of simulation in
all). A copy
of the bench with a 1 ns pulse at the start of the run (``rst_n`` high for 1 ns
after its first fall, no edge of ``clk`` inside), built in
``/var/cache/wt-mut-build/badbench`` with sign-off's Verilator command and run
with ``+test=resets``, fails::

   BENCH FAIL: cycle 0, 2.0 ns: rst_n low across 0 rising edges of clk, fewer than the interface requires
   BENCH FAIL: 1 errors

The check is on the stimulus, so it cannot catch mutant 90. It shows that the
only state in which the mutant acts is never reached by the bench.

Mutant 104, pshift of the gain unit
-----------------------------------

The gain unit reads ``pshift`` only at a launch with ``unity_next``, in
``PREFILL`` or at a degenerate symbol in ``RUN``, and the lanes read
``gain_pshift`` only at their ``start_in``, which follows a launch. From
``accept`` to the end of ``RUN`` the gain unit's buffer stays full, and capture
writes only the other buffer's header, so ``cap_pshift`` of that buffer still
holds the value taken at ``accept``. The mutant's ``pshift`` differs only in
``RECORD`` and ``IDLE``, where nothing reads it. No port shows ``pshift``, so
the bench cannot check the state. A proof of the whole of ``peq`` from reset,
the synthesized mutant against the RTL, ended without an answer after 600 s.

Mutant 6, BIST drain wait
-------------------------

The BIST controller leaves ``DRAIN`` after four cycles in a row of
``drained_q``. The mutant needs capture buffer 1 full, buffer 0 empty, and
capture, gain unit and sequencer idle for those four cycles. The gain unit
takes the buffers in the order capture fills them, so whenever buffer 1 alone
is full the gain unit's pointer is on it, it accepts in that cycle and
``gain_busy`` rises in the next. STATUS shows all five terms, but one read
samples a single cycle, and the state can last one cycle in a correct design,
so a check on STATUS reads would not be sound. Two proofs of the whole of
``peq`` from reset ended without an answer after 600 s each.

Sign-off after the changes
--------------------------

=======================  ============  ============
Check                    so-mut        so-final
=======================  ============  ============
Commit                   ``59be756``   ``7fd33ad``
Mutants, all             28 of 30      28 of 30
Mutants, control         18 of 20      18 of 20
Bench                    not run       pass
Coverage                 not run       pass
Bench simulation         not run       9.8 s
=======================  ============  ============

Run so-final is ``signoff run signoff/peq.toml --only
lock,design,bench,mutants,coverage``, with lock not applicable (no lock file
to compare). The four mutants still survive in sign-off, since none of the changes adds a
test that catches them. Mutant 15 is proved equal to the RTL. Mutant 90 needs a
reset pulse that the bench now refuses. Mutants 6 and 104 stay open: the
reasoning above was not checked by a proof, and a unit-level proof would need
the capture unit and the gain unit's control together without their data
paths. ``make check-mutants`` is not part of ``make ci``, and the run of the
broken bench copy has no make target.
