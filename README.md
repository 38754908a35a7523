# Yakushimari-PEQ

Yakushimari-PEQ is the ranging equalizer engine of a cable headend upstream
receiver. Eight burst demodulators share it. For each ranging burst it trains a
24-tap complex equalizer by exponentially weighted recursive least squares,
convolves it with the modem's stored pre-equalizer, normalizes the main tap to
unity, stores the 24 taps around it and returns them with the modem's service
ID. It is one flat block, `peq`, in IHP SG13G2 at 125 MHz, with six RLS lanes,
16 SRAMs and staggered-clock scan in 24 chains.

![Routed layout of release 1.2](runs/final.png)

Release 1.2 is commit `e904646`, built by one `make signoff` (run rel6,
`runs/26_release.rst`). Its layout stages were built in the same clone at
`ca130cf`, whose RTL and flow files `e904646` keeps unchanged, and `make
signoff` took them by content. Sign-off ends in **SIGNOFF PASS**: all 30
checks that apply pass, among them DRC, LVS, antennas, setup and hold in the
functional, shift, capture and BIST modes, the electrical limits, crossings,
equivalence, the bench, coverage and the mutants. The project's own checks of
the routed design pass too: the floorplan and scan check, hold-buffer area,
crossings, clock trees and stagger, shift IR drop, the abstract, the
hand-off's stand-alone timing and views, the mutant proofs, the three netlist
simulations and the testbench at 12 lanes. `signoff run --release` on the
same build then ended in SIGNOFF PASS with 31 checks, the record among them.
The hand-off that the run wrote is in the build folder's `handoff/` (GDS, abstract, timing
views, netlist, SPEF, resolved mode constraints and chain tables).
`signoff/pending` is empty.

Every figure below comes from run rel6 at commit `e904646` unless its row
names another run. Later commits change documents only. `make ci` passed at
`cbf2d7f` from a clean clone with an empty home folder in 44 minutes, beside
the release run, with the same flow slacks as rel6.
`runs/signoff.csv` holds its sign-off figures, written by `signoff run
--record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.0 ns at 1.08 V, 125 C, with 5% OCV and 3% uncertainty | setup slack +0.044 ns in the functional and BIST modes (the `rs_ready` input within its port budget; +0.149 ns on the worst register path), +1.250 ns in shift and +0.726 ns in capture (recovery from `rst_n`) at sign-off | rel6 |
| Hold | met at every corner | hold slack +0.058 ns at sign-off, fast corner | rel6 |
| Cells | about 110,000 | 146,938 synthesized at 6 lanes (18,011 registers), 185,577 in the routed block without fill | rel6 |
| Cycles a symbol | 1,152 / 6 + 24 = 216 (locked goal) | 212, counted as the growth of the time from a burst's last accepted beat to the rise of `rs_valid` for its result, from a 24-symbol to a 128-symbol burst on an idle engine, over the 104 added symbols and rounded up | bench run `test=workload` in rel6 |
| Cycles a 128-symbol burst | 27,648 (locked goal) | 27,187, counted as the time that STATUS bit 3 is high for a 128-symbol burst on an idle engine, taken midway between the STATUS reads around each edge | bench run `test=workload` in rel6 |
| Taps against the model | bit for bit | bit for bit on every recorded burst | bench run `test=cases` in rel6 |
| Bench, coverage and mutants | BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught | BENCH PASS in all runs, and in the framing and bist plans at 12 lanes; lines 98.7%, branches 97.8%; 28 of 30 and 18 of 20 | rel6 |
| Outline | at most 6,970,000 um2 (locked goal), 1.5:1, 62% starting utilization | die 3,231.90 x 2,154.60 um (6,963,452 um2), 1.5:1, fixed at freeze; 70.6% of the core with the tree and repairs | rel6, `make check` and `make checks` |
| Scan | 24 chains within ten flops, three groups of eight | 24 chains of 750 to 751 flops, one lockup latch, 18,011 scan flops | rel6, `make check` |
| Routing | no overflow, no router violation | 0 gcell edges over capacity after global route, 0 router violations; routing, antennas, DRC and LVS pass at sign-off | rel6 |
| Electrical limits | Liberty's and the SDC's slew, load and fanout limits | met in every mode at every corner at sign-off | rel6 |
| Equivalence | routed netlist equal to the RTL | proved by sign-off, and in two steps through the synthesis netlist in `make ci` | rel6; `make ci` at `cbf2d7f` |
| Clock trees | insertion at most 3.0 ns, skew at most 0.5 ns a domain | clk: insertion at most 2.101 ns slow and 1.072 ns fast, skew 0.347 and 0.213 ns; hclk: at most 1.124 ns and 0.478 ns, skew 0.052 and 0.016 ns | rel6, `make checks` |
| Shift stagger | group edges at least 5 ns apart at the flops | at least 12.943 ns slow and 5.395 ns fast | rel6, `make checks` |
| Static IR drop | 1.6% at the workload (2% at 1.25 times) | functional 1.21% VDD and 1.14% VSS at sign-off; shift workload 1.400% VDD and 1.206% VSS, 1.750% and 1.508% at 1.25 times | rel6, sign-off and `make checks` |
| Hold buffers | under 2% of cell area | 1.421% (3,197 cells, 37,963 um2) | rel6, `make checks` |
| Power | reported | 194.7 mW at sign-off (functional workload) | rel6 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; 31 with the record in `signoff run --release` | rel6 |
## Status

Closed:

- The specification (`doc/plan.rst`) with its floorplan, budgets and
  clocking, the interface guide, the bit-accurate model and the full RTL. The
  RTL changed after freeze to read `lane_word` and `shift` through views
  padded with zeros, which the reference synthesis had reported as reads past
  the ends of the arrays (commit `f3ec7aa`), and for the mends of capture,
  the lanes' assertion and the fabric's view of the core reset (`8799403`,
  `fb2e397`), and for the held first beat started by ENABLE 1 (`ca130cf`).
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
  2.101 ns after the pin, 0.899 ns inside the 3.0 ns limit, with 0.347 ns of
  skew (`runs/19_planned_clock_tree.rst`, `runs/26_release.rst`).
- The faults found in release 1.0, each with a bench test or check that
  fails before its mend: a first beat held as both capture buffers fill now
  completes whatever ENABLE and BIST say later, the lanes' assertion count is
  cleared by a core reset (`8799403`), the fabric sees the core reset only
  through a synchronizer on `hclk` (`fb2e397`, with a rule in the crossing
  check), and the routed repair's reset tree bound is in force, with a check
  that stops the stage otherwise (`bb2d5e6`). The interface guide states the
  rules that the bench checks for them (`doc/design_review.rst`, D1 to D4).
- The fault found in release 1.1: a first beat held in the grace after
  ENABLE 0 with both capture buffers full now counts as started once ENABLE
  returns to 1, so a later ENABLE 0 or BIST request no longer strands it
  (`ca130cf`). Hooks 25 and 26 of the framing and bist plans fail before the
  mend and pass after it, at 6 lanes in sign-off's bench and at 12 lanes in
  `make -f tools/sim.mk check-lanes` (`82344a5`, D5).
- The capture recovery miss of release 1.0 (`rst_n` to the gain unit's
  registers, -0.022 ns) is closed and no longer in `signoff/pending`: with
  the reset tree bound in force release 1.2 meets it by +0.726 ns at
  sign-off. The reset tree sizing of trial t15,
  which the release no longer needs, is kept as a patch in
  `runs/24_closure.rst` that applies at commit `ae5331e`, outside the build
  and CI.
- Global route of release 1.2 ends with no gcell edge over capacity, so
  `signoff/pending` is empty and the flow gate fails on any overflow.
- The flow at full size through detailed routing and its routed repair, GDS,
  and the hand-off from a routed build folder alone, with resolved mode
  constraints, timing views of one corner each, the abstract and its checks
  (`make handoff`, `doc/integration.rst`).

Open:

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
  buffer and shift IR drop limits (run rel2, `runs/25_release.rst`). The
  one-line capture mend of release 1.2 took sign-off's functional setup slack
  from +0.302 ns to +0.044 ns, now on the `rs_ready` input within its port
  budget, with +0.149 ns on the worst register path (rel6). About 0.90 ns of
  that input path is one `sg13g2_buf_2` of the repair (`rebuffer47427`)
  driving about 380 fF at 1.20 ns of slew, within the limits but left
  unrepaired.
- The routed repair's slew mend does not converge: in rel6 it went from 342
  nets over its own 1.0 ns limit to 15 in six rounds and left 29 pins over
  it, none of them over a Liberty or SDC limit at sign-off. A buffer at a slow load moves
  the slow end of a long wire rather than cutting it.
- Sign-off's extraction left one net of trial t9 with two parts that no
  resistor joins, where the layout tool's extraction of the same database
  joins them. It did not recur in t10, t11, rel1, rel5 or rel6.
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
- The timing views are written by the layout tool's timer. In rel6 they
  differ from OpenSTA on the routed block by up to 0.016 ns at the slow corner
  and 0.010 ns at the fast one, and `make check-views` allows 0.030 ns.
- The stand-alone timing of the hand-off constraints reads worse than
  sign-off: in rel6 +0.032 ns of functional setup against +0.044 ns, and
  +0.646 ns on the capture reset path against +0.726 ns. In p21 it read
  0.008 to 0.106 ns better. The cause was not traced.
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
assertion and the fabric's view of the core reset (147,112 cells, run rel5),
and commit `ca130cf` the held first beat started by ENABLE 1 (146,938 cells,
run rel6).

## Use

You need the installed sign-off command `signoff`, which judges the design,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with the IHP SG13G2 kit at `$PDK_ROOT`. Make `build/` a
link to a roomy folder, or let the flow create it.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the bench and its mutants, the flow at full size through detailed routing and its repair, with its misses held to `signoff/pending`, equivalence of the routed netlist with the RTL, the mutant proofs, early sign-off of the placed design, the floorplan and scan check, `make checks`, the three netlist simulations and the testbench at 12 lanes |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | The flow stage by stage, each from the checkpoint before it |
| `make handoff` | From a routed build folder: GDS, abstract LEF, a Liberty view for each corner, netlist, SPEF, the mode constraints resolved for the routed block, the chain description and table, and the integration notes, in `build/peq/handoff`, with the abstract checked and a list of what was written (2 minutes) |
| `make check-handoff` | Each hand-off SDC on the hand-off netlist and SPEF at both corners, in OpenSTA alone (5 minutes) |
| `make check-views` | Each timing view against the routed block at every budgeted port (2 minutes) |
| `make check` | The floorplan and scan check of the placed design |
| `make checks` | Hold-buffer area, crossings, clock trees at both corners and the shift IR drop, on the routed design |
| `make clock-levels` | The clock trees of the routed design level by level at the slow corner, and the stagger path, in `build/peq/checks/clock_levels_*.txt` (`LEVELS_OUT` moves them); `scripts/clock_levels_table.py` sets the reports of two runs side by side |
| `make -f tools/sim.mk check-reset-x check-bist-netlist check-shift` | Netlist simulations that sign-off does not make |
| `make -f tools/sim.mk check-lanes` | The testbench's framing and bist plans on the RTL at 12 lanes, beside sign-off's runs at 6 |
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
