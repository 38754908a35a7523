# Yakushimari-PEQ

Yakushimari-PEQ is the ranging equalizer engine of a cable headend upstream
receiver. Eight burst demodulators share it. For each ranging burst it trains a
24-tap complex equalizer by exponentially weighted recursive least squares,
convolves it with the modem's stored pre-equalizer, normalizes the main tap to
unity, stores the 24 taps around it and returns them with the modem's service
ID. It is one flat block, `peq`, in IHP SG13G2 at 125 MHz, with six RLS lanes,
16 SRAMs and staggered-clock scan in 24 chains.

![Routed layout of release 1.1](runs/final.png)

Release 1.1 is commit `7a7450f`, built by one `make signoff` from a clean
checkout (run rel5, `runs/25_release.rst`). Sign-off ends in **SIGNOFF PASS**:
all 30 checks that apply pass, among them DRC, LVS, antennas, setup and hold
in the functional, shift, capture and BIST modes, the electrical limits,
crossings, equivalence, the bench, coverage and the mutants. The project's
own checks of the routed design pass too: the floorplan and scan check,
hold-buffer area, crossings, clock trees and stagger, shift IR drop, the
abstract, the hand-off's stand-alone timing and views, the mutant proofs and
the three netlist simulations. `make signoff` exited 0 after 91 minutes, and
`signoff run --release` on the same build then ended in SIGNOFF PASS with 31
checks, the record among them. The hand-off that
the run wrote is in the build folder's `handoff/` (GDS, abstract, timing
views, netlist, SPEF, resolved mode constraints and chain tables). One miss of
the project's own flow gate stays listed in `signoff/pending`: global route
ends with 2 gcell edges over capacity by one track each, which the detailed
router routes without a violation.

Every figure below comes from run rel5 at commit `7a7450f` unless its row
names another run. Later commits change documents only. `make ci` passed at
`7a7450f` from a clean clone with an empty home folder in 40 minutes, beside
the release run. `runs/signoff.csv` holds its sign-off figures, written by
`signoff run --record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.0 ns at 1.08 V, 125 C, with 5% OCV and 3% uncertainty | setup slack +0.302 ns in the functional and BIST modes, +1.649 ns in shift and +0.892 ns in capture (recovery from `rst_n`) at sign-off | rel5 |
| Hold | met at every corner | hold slack +0.068 ns at sign-off, fast corner | rel5 |
| Cells | about 110,000 | 147,112 synthesized at 6 lanes (18,011 registers), 186,409 in the routed block without fill | rel5 |
| Cycles a symbol | 1,152 / 6 + 24 = 216 (locked goal) | 212, counted as the growth of the time from a burst's last accepted beat to the rise of `rs_valid` for its result, from a 24-symbol to a 128-symbol burst on an idle engine, over the 104 added symbols and rounded up | bench run `test=workload` in rel5 |
| Cycles a 128-symbol burst | 27,648 (locked goal) | 27,187, counted as the time that STATUS bit 3 is high for a 128-symbol burst on an idle engine, taken midway between the STATUS reads around each edge | bench run `test=workload` in rel5 |
| Taps against the model | bit for bit | bit for bit on every recorded burst | bench run `test=cases` in rel5 |
| Bench, coverage and mutants | BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught | BENCH PASS in all runs; lines 98.7%, branches 97.8%; 28 of 30 and 18 of 20 | rel5 |
| Outline | at most 6,970,000 um2 (locked goal), 1.5:1, 62% starting utilization | die 3,231.90 x 2,154.60 um (6,963,452 um2), 1.5:1, fixed at freeze; 70.9% of the core with the tree and repairs | rel5, `make check` and `make checks` |
| Scan | 24 chains within ten flops, three groups of eight | 24 chains of 750 to 751 flops, one lockup latch, 18,011 scan flops | rel5, `make check` |
| Routing | no overflow, no router violation | 2 gcell edges over capacity after global route (listed), 0 router violations; routing, antennas, DRC and LVS pass at sign-off | rel5 |
| Electrical limits | Liberty's and the SDC's slew, load and fanout limits | met in every mode at every corner at sign-off | rel5 |
| Equivalence | routed netlist equal to the RTL | proved by sign-off, and in two steps through the synthesis netlist in `make ci` | rel5; `make ci` at `7a7450f` |
| Clock trees | insertion at most 3.0 ns, skew at most 0.5 ns a domain | clk: insertion at most 2.448 ns slow and 1.210 ns fast, skew 0.310 and 0.208 ns; hclk: at most 1.107 ns and 0.480 ns, skew 0.035 and 0.020 ns | rel5, `make checks` |
| Shift stagger | group edges at least 5 ns apart at the flops | at least 12.820 ns slow and 5.375 ns fast | rel5, `make checks` |
| Static IR drop | 1.6% at the workload (2% at 1.25 times) | functional 1.17% VDD and 1.09% VSS at sign-off; shift workload 1.590% VDD and 1.577% VSS, 1.988% and 1.971% at 1.25 times | rel5, sign-off and `make checks` |
| Hold buffers | under 2% of cell area | 1.587% (3,193 cells, 42,724 um2) | rel5, `make checks` |
| Power | reported | 197.2 mW at sign-off (functional workload) | rel5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | rel5 |
## Status

Closed:

- The specification (`doc/plan.rst`) with its floorplan, budgets and
  clocking, the interface guide, the bit-accurate model and the full RTL. The
  RTL changed after freeze to read `lane_word` and `shift` through views
  padded with zeros, which the reference synthesis had reported as reads past
  the ends of the arrays (commit `f3ec7aa`), and for the mends of capture,
  the lanes' assertion and the fabric's view of the core reset (`8799403`,
  `fb2e397`).
- The self-checking testbench, its coverage and its mutants, all judged in
  `make ci`. Mutant 15 is proved equal to the RTL in the clock unit, and the
  bench refuses a reset shorter than the interface allows, the only input
  under which mutant 90 could differ (`runs/23_surviving_mutants.rst`).
- The locked limits, copied unchanged, with the throughput goals stated at
  six lanes, and the outline fixed at freeze (3,231.90 x 2,154.60 um) and
  held by the floorplan check.
- The planned clock tree: trunk, root, tree and leaf cells, cluster size and
  span in `flow/settings/cts.tcl`, each SRAM port on a copy of its read
  registers' leaf, and the store SRAMs' clocks one level ahead of their read
  registers. Above the leaves the trees take sg13g2_buf_16 and
  sg13g2_inv_16 alone. The release's trees of `clk` reach the flops at most
  2.448 ns after the pin, 0.552 ns inside the 3.0 ns limit, with 0.310 ns of
  skew (`runs/19_planned_clock_tree.rst`, `runs/25_release.rst`).
- The faults found in release 1.0, each with a bench test or check that
  fails before its mend: a first beat held as both capture buffers fill now
  completes whatever ENABLE and BIST say later, the lanes' assertion count is
  cleared by a core reset (`8799403`), the fabric sees the core reset only
  through a synchronizer on `hclk` (`fb2e397`, with a rule in the crossing
  check), and the routed repair's reset tree bound is in force, with a check
  that stops the stage otherwise (`bb2d5e6`). The interface guide states the
  rules that the bench checks for them (`doc/design_review.rst`, D1 to D4).
- The capture recovery miss of release 1.0 (`rst_n` to the gain unit's
  registers, -0.022 ns) is closed and no longer in `signoff/pending`: with
  the reset tree bound in force the release meets it by +0.892 ns at
  sign-off. The reset tree sizing of trial t15, which the release no longer
  needs, is kept as a patch in `runs/24_closure.rst` that applies at commit
  `ae5331e`, outside the build and CI.
- The flow at full size through detailed routing and its routed repair, GDS,
  and the hand-off from a routed build folder alone, with resolved mode
  constraints, timing views of one corner each, the abstract and its checks
  (`make handoff`, `doc/integration.rst`).

Open:

- Global route ends with 2 gcell edges over capacity, one track each, which
  the detailed router routes without a violation. They are listed as
  `flow_overflow` in `signoff/pending`, and the flow gate fails on more.
- Mutants 6 and 103 survive, judged by reasoning only: mutant 6 (a
  capture-full term of the BIST drain wait) needs a state that the bench
  never reaches, and mutant 103 (the gain unit's accept condition for
  `pshift`, 104 in `runs/23_surviving_mutants.rst`, renumbered as the RTL
  changed) changes no output while `pshift` is read. Whole-design proofs of
  both found no answer in 600 s.

Known weaknesses of the verification:

- Mutant 90 (a lane's `start_in` without reset) still survives in sign-off.
  The bench check that refuses a short reset checks the stimulus, not the
  mutant. Mutant 15 survives in sign-off too, whose own analysis does not
  take the project's proof.
- The routed repair holds the reset tree from `rst_n` to 7.2 ns for the
  tester's capture timing. The stages before it time `rst_n` by its
  functional bound of 8.0 ns only.
- The core's refusal of a request left high by a short core reset
  (`request_armed` in `rtl/peq_ahb.sv`) has no test that fails without it:
  in RTL simulation every flop sees one value at an edge, so the window
  cannot open. The case is argued in the commit that added it.
- The lanes' read-before-write check after a core reset is a simulation
  assertion, so only RTL runs of the bench can catch its fault.
- The unit testbench of capture (`tb/unit/tb_capture.sv`) does not check
  whether a held first beat starts or waits. The top-level bench does.
- The project's crossing check does not judge `rst_n` reaching the fabric's
  flops through the test-mode bypass.
- The layout depends on the netlist more than its margins show: with the
  tree builder free to use x8 cells, the netlist of the capture and reset
  mends, 49 cells smaller than release 1.0's, missed the clock skew, hold
  buffer and shift IR drop limits (run rel2, `runs/25_release.rst`).
- The routed repair's slew mend does not converge: in rel5 it went from 216
  nets to 3 in six rounds and left 9 pins over its own 1.0 ns limit, none of
  them over a Liberty or SDC limit at sign-off. A buffer at a slow load moves
  the slow end of a long wire rather than cutting it.
- Sign-off's extraction left one net of trial t9 with two parts that no
  resistor joins, where the layout tool's extraction of the same database
  joins them. It did not recur in t10, t11, rel1 or rel5.
- The scan test of the bench sees the group shift clocks only where no chain
  reaches `scan_out`, as in the RTL and the synthesized netlist, whose
  registers keep their function in shift. At the end of a shift it reads ID
  (answered on group 2's shift clock) and CONFIG (which crosses to group 1)
  and compares the wait counts with those in capture, and it requests a BIST,
  whose controller is on group 0, and waits for STATUS to show it running. It
  does not see the order of the group edges, and on a stitched netlist it
  leaves the clocks to the netlist shift simulation. The staggered clocks are
  timed in the shift mode.
- The kit has one set of extraction rules, which is nominal. Sign-off, the
  routed repair, the clock check and the hand-off views scale its capacitance
  by 1.12 at the slow corner and 0.88 at the fast one and leave the
  resistance as it is. Since trial t7 the flow extracts with the tech LEF's
  cut resistances, as sign-off does, and the two read the same slack to the
  picosecond on the paths compared. The repairs before routing estimate the
  wires with the platform's lower via resistance.
- The three group trees of `clk` are balanced to each other by their mean
  arrivals only. The routed balance adds whole buffers of about 0.105 ns and
  could overshoot by a round (`runs/16_routed_clock_balance.rst`).
- The sign-off comparison of the synthesized netlist with the RTL rests
  partly on random cycles for products and sums of products. The project's
  own proof in `make ci`, guided by the stages of synthesis, proves the
  synthesized netlist equal to the RTL in full and the routed netlist equal to
  the synthesized one.
- The locked throughput goals are met at six lanes. At twelve lanes the unit
  testbench of the lane and gain unit (`tb/unit/peq_rls_tb.sv`) counts 116
  cycles from one filter start to the next, but that configuration is over
  the cell ceiling. No run record keeps that simulation.
- The timing views are written by the layout tool's timer. In rel5 they
  differ from OpenSTA on the routed block by up to 0.021 ns at the slow corner
  and 0.009 ns at the fast one, and `make check-views` allows 0.030 ns.
- The stand-alone timing of the hand-off constraints reads worse than
  sign-off: in rel5 +0.234 ns of functional setup against +0.302 ns, and
  +0.840 ns on the capture reset path against +0.892 ns. In p21 it read
  0.008 to 0.106 ns better. The cause was not traced.
- The shift IR drop keeps little margin: 1.590% on VDD against 1.6% in rel5.
- The GDS carries filler cells but no metal or Activ fill, and sign-off's DRC
  did not check density or run the kit's extra rules, which it leaves out for
  a block of over 10,000 cells. Fill and the density check are left to the
  chip's top level.
- The hand-off is not built in CI. `make signoff` builds and checks it.

## RTL freeze

The RTL was frozen at commit `54413ff`, and the outline was fixed from its
synthesis: 146,880 cells of 2.090 mm2 and 16 SRAMs of 2.080 mm2, which give a
die of 3,231.90 x 2,154.60 um at 61.9% starting utilization (`doc/plan.rst`,
Die size). Since then commit `f3ec7aa` reads two arrays of the gain unit
through padded views, with the report that asked for it named in the commit
(147,161 cells), and commits `8799403` and `fb2e397` mend capture, the lanes'
assertion and the fabric's view of the core reset (147,112 cells, run rel5).

## Use

You need the installed sign-off command `signoff`, which judges the design,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with the IHP SG13G2 kit at `$PDK_ROOT`. Make `build/` a
link to a roomy folder, or let the flow create it.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the bench and its mutants, the flow at full size through detailed routing and its repair, with its misses held to `signoff/pending`, equivalence of the routed netlist with the RTL, the mutant proofs, early sign-off of the placed design, the floorplan and scan check, `make checks` and the three netlist simulations |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | The flow stage by stage, each from the checkpoint before it |
| `make handoff` | From a routed build folder: GDS, abstract LEF, a Liberty view for each corner, netlist, SPEF, the mode constraints resolved for the routed block, the chain description and table, and the integration notes, in `build/peq/handoff`, with the abstract checked and a list of what was written (2 minutes) |
| `make check-handoff` | Each hand-off SDC on the hand-off netlist and SPEF at both corners, in OpenSTA alone (5 minutes) |
| `make check-views` | Each timing view against the routed block at every budgeted port (2 minutes) |
| `make check` | The floorplan and scan check of the placed design |
| `make checks` | Hold-buffer area, crossings, clock trees at both corners and the shift IR drop, on the routed design |
| `make clock-levels` | The clock trees of the routed design level by level at the slow corner, and the stagger path, in `build/peq/checks/clock_levels_*.txt` (`LEVELS_OUT` moves them); `scripts/clock_levels_table.py` sets the reports of two runs side by side |
| `make -f tools/sim.mk check-reset-x check-bist-netlist check-shift` | Netlist simulations that sign-off does not make |
| `make check-mutants` | Mutant 15 proved equal to the RTL in the clock unit, and the caught mutant 11 seen to fail the same proof |
| `make signoff` | A clean build to the hand-off views, then `signoff run` in full and all the checks above |

A stage is redone when the content of its inputs changes, not their dates.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, schedule,
  floorplan, power grid, timing budgets, clocks and constraints
- `doc/interface.rst`: ports, streams, registers, resets, BIST and test mode,
  as a testbench sees them
- `doc/integration.rst`: the hand-off views and what the chip's top level
  provides: placement, supply taps, clock balance, port budgets, the mode
  constraints and timing views, the tester's reference for scan and BIST, and
  fill, with the figures of the layout in one section
- `doc/design_review.rst`: the review findings and the tests or runs that
  cover them
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step
