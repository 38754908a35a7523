# Yakushimari-PEQ

Yakushimari-PEQ is the ranging equalizer engine of a cable headend upstream
receiver. Eight burst demodulators share it. For each ranging burst it trains a
24-tap complex equalizer by exponentially weighted recursive least squares,
convolves it with the modem's stored pre-equalizer, normalizes the main tap to
unity, stores the 24 taps around it and returns them with the modem's service
ID. It is one flat block, `peq`, in IHP SG13G2 at 125 MHz, with six RLS lanes,
16 SRAMs and staggered-clock scan in 24 chains.

![Routed layout of release 1.0](runs/final.png)

Release 1.0 is commit `ae5331e`, built by one `make signoff` from a clean
checkout (run rel1, `runs/22_release.rst`). **It is not signed off.**
The hand-off that it wrote is in the build folder's `handoff/` (GDS, abstract,
timing views, netlist, SPEF, resolved mode constraints and chain tables).
`signoff run` in full on that build ends in SIGNOFF FAIL on one item: recovery
in capture mode misses by 0.022 ns at 6 of 3,009 endpoints, where the
tester's `rst_n` reaches registers of the gain unit through a reset tree of
7.46 ns with about 7.44 ns to spend. Every other sign-off check passes,
DRC, LVS, setup and hold in the functional, shift and BIST modes, the
electrical limits, equivalence, the bench, coverage and the mutants among
them. The project's own checks of the routed design pass too, except the
hand-off's stand-alone timing, which fails on the same path. The miss was listed in
`signoff/pending` after the run. Three fixes were tried (`runs/24_closure.rst`), and the
last one, which sizes up the reset tree after routing, is kept on the branch
`reset-tree`, and written out in `runs/24_closure.rst`, until a full run
shows it at sign-off.

Every figure below comes from run rel1 at commit `ae5331e` unless its row
names another run. Later commits change documents only. `make ci` passed at
`ae5331e` from a clean clone with an empty home folder in 29 minutes. `runs/signoff.csv` holds its sign-off figures, written by
`signoff run --record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.0 ns at 1.08 V, 125 C, with 5% OCV and 3% uncertainty | setup slack +0.113 ns in the functional and BIST modes and +0.594 ns in shift at sign-off; capture misses by 0.022 ns (recovery from `rst_n`, listed) | rel1 |
| Hold | met at every corner | hold slack +0.017 ns at sign-off, fast corner | rel1 |
| Cells | about 110,000 | 147,145 synthesized at 6 lanes (141,372 logic cells), 185,107 placed | rel1 |
| Cycles a symbol | 1,152 / 6 + 24 = 216 (locked goal) | 212, counted as the growth of the time from a burst's last accepted beat to the rise of `rs_valid` for its result, from a 24-symbol to a 128-symbol burst on an idle engine, over the 104 added symbols and rounded up | bench run `test=workload` in rel1 |
| Cycles a 128-symbol burst | 27,648 (locked goal) | 27,187, counted as the time that STATUS bit 3 is high for a 128-symbol burst on an idle engine, taken midway between the STATUS reads around each edge | bench run `test=workload` in rel1 |
| Taps against the model | bit for bit | bit for bit on every recorded burst | bench run `test=cases` in rel1 |
| Bench, coverage and mutants | BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught | BENCH PASS in all runs; lines 98.3%, branches 97.3%; 28 of 30 and 18 of 20 | rel1 |
| Outline | at most 6,970,000 um2 (locked goal), 1.5:1, 62% starting utilization | die 3,231.90 x 2,154.60 um (6,963,452 um2), 1.5:1, fixed at freeze; 70.5% of the core with the tree and repairs | rel1, `make check` |
| Scan | 24 chains within ten flops, three groups of eight | 24 chains of 750 to 751 flops, one lockup latch, 18,005 scan flops | rel1, `make check` |
| Routing | no overflow, no router violation | 0 gcell edges over capacity, 0 router violations; routing, antennas, DRC and LVS pass at sign-off | rel1 |
| Electrical limits | Liberty's and the SDC's slew, load and fanout limits | met in every mode at every corner at sign-off | rel1 |
| Equivalence | routed netlist equal to the RTL | proved by sign-off, and in two steps through the synthesis netlist in `make ci` | rel1; `make ci` at `ae5331e` |
| Clock trees | insertion at most 3.0 ns, skew at most 0.5 ns a domain | clk: insertion at most 2.440 ns slow and 1.151 ns fast, skew 0.417 and 0.221 ns; hclk: at most 1.182 ns, skew 0.028 and 0.014 ns | rel1, `make checks` |
| Shift stagger | group edges at least 5 ns apart at the flops | at least 12.831 ns slow and 5.391 ns fast | rel1, `make checks` |
| Static IR drop | 1.6% at the workload (2% at 1.25 times) | functional 1.22% at sign-off; shift workload 1.485% VDD and 1.295% VSS, 1.857% and 1.618% at 1.25 times | rel1, sign-off and `make checks` |
| Hold buffers | under 2% of cell area | 1.168% (2,431 cells, 31,119 um2) | rel1, `make checks` |
| Power | reported | 194.6 mW at sign-off (functional workload) | rel1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 checks pass, `slack` fails on capture recovery only | rel1 |

## Status

Closed:

- The specification (`doc/plan.rst`) with its floorplan, budgets and
  clocking, the interface guide, the bit-accurate model and the full RTL. The
  RTL changed once after freeze, to read `lane_word` and `shift` through views
  padded with zeros, which the reference synthesis had reported as reads past
  the ends of the arrays (commit `f3ec7aa`).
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
  registers. The flow of the release leaves 0.560 ns to the 3.0 ns insertion
  limit on the padded netlist and 0.304 ns on p21's (trial t11), each with
  skew under 0.5 ns at both corners (`runs/19_planned_clock_tree.rst`,
  `runs/24_closure.rst`).
- The flow at full size through detailed routing and its routed repair, GDS,
  and the hand-off from a routed build folder alone, with resolved mode
  constraints, timing views of one corner each, the abstract and its checks
  (`make handoff`, `doc/integration.rst`).

Open:

- The recovery miss in capture mode above (`signoff/pending`). Release 1.0
  is therefore not signed off, and `signoff run --release` on its build
  ended in SIGNOFF FAIL on the same item, with 30 checks passing.
- Mutants 6 and 104 survive, judged by reasoning only: mutant 6 (a
  capture-full term of the BIST drain wait) needs a state that the bench
  never reaches, and mutant 104 (the gain unit's accept condition for
  `pshift`) changes no output while `pshift` is read. Whole-design proofs of
  both found no answer in 600 s.
- `make check-handoff` fails in rel1 on the same capture reset path, and
  `make signoff` therefore ends with exit 2 (`runs/22_release.rst`).
- The figures of `doc/integration.rst` are still those of run p21. The
  release's own figures are in `runs/22_release.rst`.

Known weaknesses of the verification:

- Mutant 90 (a lane's `start_in` without reset) still survives in sign-off.
  The bench check that refuses a short reset checks the stimulus, not the
  mutant. Mutant 15 survives in sign-off too, whose own analysis does not
  take the project's proof.
- The flow times `rst_n` by its functional bound only, so the capture-mode
  reset path is judged by sign-off alone, which is how the open miss was
  found.
- The routed repair's slew mend does not converge: in rel1 it went from 329
  nets to 6 in six rounds and left 19 pins over its own 1.0 ns limit, none of
  them over a Liberty or SDC limit at sign-off. A buffer at a slow load moves
  the slow end of a long wire rather than cutting it.
- Sign-off's extraction left one net of trial t9 with two parts that no
  resistor joins, where the layout tool's extraction of the same database
  joins them. It did not recur in t10, t11 or rel1.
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
- The timing views are written by the layout tool's timer. In rel1 they
  differ from OpenSTA on the routed block by up to 0.026 ns at the slow corner
  and 0.016 ns at the fast one, and `make check-views` allows 0.030 ns.
- The stand-alone timing of the hand-off constraints reads worse than
  sign-off in rel1: +0.0075 ns of functional setup against +0.113 ns, and
  -0.091 ns on the capture reset path against -0.022 ns, so `make
  check-handoff` fails on capture at the slow corner. In p21 it read 0.008 to
  0.106 ns better. The cause was not traced.
- The GDS carries filler cells but no metal or Activ fill, and sign-off's DRC
  did not check density or run the kit's extra rules, which it leaves out for
  a block of over 10,000 cells. Fill and the density check are left to the
  chip's top level.
- The hand-off is not built in CI. `make signoff` builds and checks it.

## RTL freeze

The RTL was frozen at commit `54413ff`, and the outline was fixed from its
synthesis: 146,880 cells of 2.090 mm2 and 16 SRAMs of 2.080 mm2, which give a
die of 3,231.90 x 2,154.60 um at 61.9% starting utilization (`doc/plan.rst`,
Die size). Since then one change, in commit `f3ec7aa`, reads two arrays of the
gain unit through padded views, with the report that asked for it named in
the commit. It gives 147,161 cells.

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
