Design review
=============

The plan was reviewed twice before design work, each time by readers who had
only the requirements and the plan, and who worked concrete cases through it.
The floorplan of two lane columns, which changed the architecture's lane
array, was reviewed the same way once the plan derived it, and so was the
floorplan of one lane column that the flow uses now (findings G1 to G8,
``runs/12_one_lane_column.rst`` and ``runs/14_one_column_at_62.rst``). Every finding below
holds for the plan as it then stood. The fix is in the plan, the interface
guide or the flow, and the last column names the test or run that covers it.
"Open" means that the covering test or run does not exist yet, or that the
finding stands in ``signoff/pending``.

First review
------------

===  ========  ==========================================  ==========================================  ==========================================
ID   Severity  Failing case                                Fix                                         Covered by
===  ========  ==========================================  ==========================================  ==========================================
R1   high      Lanes r and j round P[r][j] and P[j][r]     One rounded Q vector everywhere, rounding   Model asserts exact Hermitian M after
               differently, so the anti-Hermitian part     half away from zero, row shifts as a        every symbol of every case; bench run
               grows by lambda^-1 a symbol (2,200 times    symmetric diagonal scaling (plan,           ``test=cases`` compares the RTL's taps
               over 128 symbols at m = 4)                  Arithmetic)                                 bit for bit on 512-symbol bursts at m = 4
R2   high      The lane's one multiplier is busy in the    Side pair of multipliers per lane; gain     Bench run ``test=workload``
               filter phase, so the gain phase is 22 + R   phase table in the plan                     (FIGURE symbol_cycles, goal at most 120)
               cycles and 8 or 6 lanes miss 168 and 216
R3   medium    A row's maximum is known only after its     Row shift chosen in the gain phase from a   Amplitude-step case in ``test=cases``
               last read, so x0 = 8 + 8j then x1 = 96 +    bound on the new entries (plan,
               96j saturates P[0][1]                       Exponents)
R4   medium    A host write to a modem during the          Window accesses to the owned modem wait     Bench run ``test=ahb``
               sequencer's read and write-back is lost     with ahb_readyout low
               or mixed
R5   medium    A refilled capture buffer redirects the     The gain unit hands the sequencer one       Bench runs ``test=ahb`` and
               result of an earlier burst to another SID   record with taps, SID and status            ``test=backpressure``
R6   high      hresetn released in step with hclk, and a   hresetn resets the AHB interface flops      Bench run ``test=resets``
               write in the next cycle is lost             directly
R7   high      The delay lines carry a capture pulse, and  Delay lines fed through a clock gate on     Shift and capture constraints; shift
               scan_en rising switches group muxes onto a  scan_en; scan_en timing rule in the shift   simulation of the routed netlist
               high line                                   and capture constraints                     (``make -f tools/sim.mk check-shift``)
R8   medium    A 5.1 ns step less derate and skew leaves   Steps of at least 5.8 ns at the fast        Delay line sizing in the plan; gap between
               4.35 ns between groups                      corner                                      groups at the flops at both corners
                                                                                                       (``make check-clocks``)
R9   high      BIST leaves zeros in the store with valid   BIST clears the valid bits, quiesces the    Bench run ``test=bist``; MAIN_ZERO case
               bits set, so the next result divides by     macro enables, and a zero main tap gives    in ``test=ahb``
               zero                                        MAIN_ZERO and is not stored
R10  medium    Groups as physical thirds are 580, 687 and  Groups by flop count, each lane whole in    Scan stitch and the floorplan check
               433 flops a chain                           one group                                   (``make check``: 750 to 751 flops a chain)
===  ========  ==========================================  ==========================================  ==========================================

Second review
-------------

===  ========  ==========================================  ==========================================  ==========================================
ID   Severity  Failing case                                Fix                                         Covered by
===  ========  ==========================================  ==========================================  ==========================================
S1   high      The equalizer output is W^H u, so its       The sequencer convolves h = conj(W)         Generator check of every case: the returned
               response is conj(W). Convolving W itself                                                taps applied to the channel leave residual
               doubles a complex echo instead of                                                       ISI below -25 dB
               cancelling it
S2   high      The reference is not delayed, so the main   Main tap at index 7: update n uses          Precursor-echo cases in ``test=cases``
               tap trains at index 0 and precursor echoes  rx[n + 7 - j] against ref[n]
               cannot be equalized
S3   high      Software's 24 writes of a pre-equalizer     Writes go to a staging copy; a write of     Bench run ``test=ahb``
               can be split by a ranging result            tap 23 copies all 24 taps as one operation
S4   medium    The first write-back after a core reset     The valid bit is set after a write-back     Bench runs ``test=resets`` and
               sets the valid bit over an unknown          only if it was set at the pre-equalizer     ``test=bist``
               pre-equalizer                               read
S5   medium    Rounding can make alpha negative            A symbol whose u^H P u is not positive      ``test=cases``: a burst with a silent gap
                                                           restarts P, keeps W and reports DEGENERATE  (u^H P u zero) and two alternating
                                                                                                       preambles at m = 4 and P_SHIFT 4, where
                                                                                                       rounding leaves u^H P u at zero and at
                                                                                                       -161,280 x 2^-31
S6   medium    After a core reset mid-burst the rest of    dm_first marks the first beat; beats        Bench runs ``test=resets`` and
               the burst is trained as a whole burst       outside a burst are dropped                 ``test=framing``
===  ========  ==========================================  ==========================================  ==========================================

Review of the two-column floorplan
----------------------------------

===  ========  ==========================================  ==========================================  ==========================================
ID   Severity  Failing case                                Fix                                         Covered by
===  ========  ==========================================  ==========================================  ==========================================
F1   medium    The floorplan starts at 52.7% utilization   A macro plan that fits the 62% core was     Run p8; closed by the one-column plan,
               against 62%, because the store column sets  tried and overflowed global route (5,354    61.9% at the floorplan (run p17,
               the core height                             gcell edges), so the miss is listed         ``make check``)
F2   medium    The stagger floor derated only the step.    Step 2 has 25 stages, 0.24 ns more at the   Gap between groups at the flops at both
               The unshared clock paths of groups 1 and 2  fast corner; the plan's floor counts the    corners (``make check-clocks``)
               take the derate against each other, which   unshared paths
               leaves about 0 ns of margin
F3   medium    In capture the fabric tree is shorter than  None in the plan. Crossings are held        Capture-mode hold at sign-off; crossing
               the core trees, so hold repair could put    direct by the crossing check, and hold is   check of the routed netlist
               delay between the two flops of a crossing   timed at sign-off                           (``make check-crossings``)
F4   medium    Group balance may move a macro's input      The balance moves flops only to later       Group balance stops on a move to an earlier
               register to an earlier group, which then    groups, whose edges come after the macro's  group; shift-mode hold at sign-off
               launches a stagger step early in shift
F5   low       The die height was sized with the 20.16 um  The height uses the row margin that the     Floorplan check of the store gaps
               margin, but rows start at 22.68 um, so the  core snaps to
               store gaps came out 0.5 um short
F6   low       The grid's capacity assumed an even load;   None: the shift workload measures 1.44%     Shift IR drop (``make check-ir``); sign-off
               current drawn in the lanes gives 0.14 to    on the routed grid and sign-off judges the  IR drop
               0.17 A, not 0.18 A                          functional one
F7   low       The 512x64 macro asks 0.94 ns of data       Figure corrected                            Hold at sign-off
               hold, not 0.92
F8   low       Port budgets left out the derate on the     The plan counts it (about 0.15 ns)          Port budgets at sign-off
               register's own clock path
===  ========  ==========================================  ==========================================  ==========================================

Review of the one-column floorplan
----------------------------------

A floorplan of one lane column with the bank pairs back to back, made to reach
the 62% starting utilization, was reviewed the same way (findings G1 to G8).
The plan was tried in runs s1 to s5, p15 and p16 and not adopted, so its
findings are kept with those runs in ``runs/12_one_lane_column.rst``. Two of
them hold for the adopted plan as well, and it answers both: the chip budgets
its own drop up to the taps (G4, ``doc/plan.rst``, IR drop budget), and the
plan states the cell count at synthesis (G8).

Closure findings
----------------

The findings below came from reading the routed blocks from p21 on, their
clock trees and their sign-off.

===  ========  ==========================================  ==========================================  ==========================================
ID   Severity  Failing case                                Fix                                         Covered by
===  ========  ==========================================  ==========================================  ==========================================
C1   medium    The locked throughput goals were stated     The limits state 216 cycles a symbol and    Sign-off ``goals`` on the closing layout
               for 12 lanes, so the 6-lane design could    27,648 a burst at 6 lanes, and the pending  (bench run ``test=workload``)
               not meet them                               list is empty
C2   medium    The floorplan derived the die from each     The die and core are fixed at freeze in     Floorplan check ``outline``, seen to fail
               netlist's cell area, so any netlist change  ``flow/settings/floorplan.tcl``             on a DEF with another die
               moved the macros, pins and supply taps
C3   high      The clock insertion rested on the tree      The tree is planned in the settings:        Runs t1 to t5 on p21's and the padded
               builder's choice of leaves; 281 more cells  trunk, root, tree and leaf cells, cluster   netlist (``runs/19_planned_clock_tree.rst``);
               took it from 2.646 to 3.086 ns              size and span                               ``make check-clocks`` on the closing layout
C4   high      An SRAM could be clocked 0.45 ns after the  Each SRAM port hangs on a copy of its read  SRAM pin arrivals in ``make clock-levels``;
               registers that capture its output           registers' nearest leaf                     setup at sign-off
C5   medium    ``lane_word`` and ``shift`` were read past  Reads by counter go through views padded    Proof of the synthesis netlist without an
               their ends, so the RTL gave x and the       with zeros                                  x don't-care (``make check-equiv``); bench
               proof let the netlist take any value there                                              and mutants at sign-off
C6   medium    Coverage was not judged in CI               ``make ci`` runs sign-off's ``coverage``    ``make ci``
C7   medium    The hand-off constraints sourced the        Mode constraints written from the routed    ``make check-handoff`` in a timing session
               sign-off command's helper, which the chip   database with every reference resolved      with the hand-off files alone
               team does not have
C8   high      Sign-off read a BIST enable path 0.25 ns    The routed repairs hold slews to 1.0 ns,    Setup and slew at sign-off on the closing
               slower than the flow, behind slews of up    and buffer a slow far end at its loads      layout (``runs/24_closure.rst``)
               to 1.44 ns (-0.215 ns, trial t5)
C9   high      The flow extracted with the platform RC     The flow extracts with the tech LEF's cut   Trial t6 timed both ways
               file's cut resistances, ten times below     resistances, as sign-off does               (``runs/24_closure.rst``); setup at
               the tech LEF's, and read a store SRAM read                                              sign-off on the closing layout
               path 0.10 ns better than sign-off
C10  high      One tie cell held the registers without a   Each tied pin has its own tie cell          Slew at sign-off on the closing layout
               reset, behind a buffer tree 54 cells deep
               whose 2.8 ns slews only sign-off checked
C11  high      Store SRAM read registers stood up to       Read registers are placed at their SRAM's   Setup at sign-off on the closing layout
               540 um from their SRAM, which was clocked   outputs, and the SRAM clock taps the tree
               up to 0.22 ns after them                    a level above their leaves
C12  medium    Four mutants survived                       Mutant 15 proved equal to the RTL in the    ``make check-mutants`` and bench run
                                                           clock unit; a bench check refuses the       ``test=resets`` (``runs/23_surviving_mutants.rst``);
                                                           short reset that mutant 90 needs; 6 and     6 and 104 open
                                                           104 rest on reasoning
C13  high      The tester's rst_n in capture reaches the   The routed repair holds the tree from       Sign-off of the release run
               gain unit's registers through 7.46 ns of    rst_n to 7.2 ns, with the bound set after   (``runs/25_release.rst``); trial t16
               reset tree, 0.022 ns too late for recovery  the constraints are read (D4)               (``runs/24_closure.rst``)
C14  high      With the netlist of the capture and reset   The trees are built of sg13g2_buf_16 and    ``make checks`` on trial t17 and the
               mends the store's read registers sat        sg13g2_inv_16 alone above the leaves        release run (``runs/25_release.rst``)
               behind x8 tree stages, 0.6 ns after the
               earliest sinks of group 1: clk skew 0.598
               ns, hold buffers 2.07% and shift IR drop
               1.67% (run rel2)
===  ========  ==========================================  ==========================================  ==========================================

Findings on release 1.0
-----------------------

The findings below came from tests and reasoning on release 1.0 after it was
built.

===  ========  ==========================================  ==========================================  ==========================================
ID   Severity  Failing case                                Fix                                         Covered by
===  ========  ==========================================  ==========================================  ==========================================
D1   high      A first beat taken as both capture buffers  The skid entry records whether bursts were  Bench runs ``test=framing`` and
               fill was held by a later ENABLE 0 or BIST   allowed when its beat stalled; such a beat  ``test=bist`` (hooks 18 and 19)
               request, so its burst never completed or    starts once a buffer is free and counts as
               was trained after the run against cleared   busy
               valid bits
D2   high      The fabric state machine read the core      A second synchronizer on hclk, cleared by   Crossing rule in ``make checks``, seen to
               reset's synchronizer, which rst_n clears    hresetn, carries the core reset to the      fail on the previous netlist; sign-off
               at any point of an hclk period, in several  fabric; the answer registers have no        ``crossings``; bench run ``test=resets``
               flops at once, which could leave request    reset; the core serves no request left
               high and hang the port                      from before rst_n
D3   medium    A core reset between a lane's update read   The count is cleared by rst_n               Bench run ``test=resets`` (hook 20)
               and its write left the simulation count of
               the read-before-write assertion set, so it
               fired in every later burst
D4   high      The routed repair set the reset tree bound  The bound is set after the constraints,     Trial t16 and the release sign-off
               before reading the constraints again,       and the stage stops unless it is in force
               whose own 8.0 ns bound replaced it, so no
               repair worked to 7.2 ns (C13)
===  ========  ==========================================  ==========================================  ==========================================

Findings on release 1.1
-----------------------

The finding below came from a test on release 1.1 after it was built.

===  ========  ==========================================  ==========================================  ==========================================
ID   Severity  Failing case                                Fix                                         Covered by
===  ========  ==========================================  ==========================================  ==========================================
D5   high      A first beat taken in the grace after       The skid entry also becomes allowed in any  Bench runs ``test=framing`` and
               ENABLE 0, with both capture buffers full,   cycle in which bursts are accepted while    ``test=bist`` (hooks 25 and 26), and the
               stayed held after ENABLE returned to 1, so  it waits, so its burst starts once a        same plans at 12 lanes
               a later ENABLE 0 stranded its burst and a   buffer is free and counts as busy           (``make -f tools/sim.mk check-lanes``)
               BIST request let the run clear the valid
               bit before it was trained (the case D1
               left)
===  ========  ==========================================  ==========================================  ==========================================
