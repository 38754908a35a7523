# Yakushimari-PEQ

Yakushimari-PEQ is the ranging equalizer engine of a cable headend upstream
receiver. Eight burst demodulators share it. For each ranging burst it trains a
24-tap complex equalizer by exponentially weighted recursive least squares,
convolves it with the modem's stored pre-equalizer, normalizes the main tap to
unity, stores the 24 taps around it and returns them with the modem's service
ID. It is one flat block, `peq`, in IHP SG13G2 at 125 MHz, with six RLS lanes,
16 SRAMs and staggered-clock scan in 24 chains.

![Routed layout](runs/final.png)

The design is **not signed off**: `signoff run` in full on run p21 ends in
SIGNOFF OPEN. 29 checks pass, DRC, LVS, timing and the electrical limits
among them, and the only open item is the two locked throughput goals, which
are stated for 12 lanes where the design has 6 (see Status).
The block is routed at full size on a 1.5:1 die at 61.9% starting
utilization, with no global route overflow and no router violation, meets
setup and hold in all four modes at every corner with the kit's own Liberty
files, passes DRC and LVS, and is proved equal to the RTL. The figures below
come from run p21, the flow at commit `fbe3c28`, and from `signoff run` in
full on p21 at the same commit (`runs/16_routed_clock_balance.rst`;
`runs/signoff.csv` holds its figures, written by `signoff run --record`); a
row that names another run says so. `signoff run` in full on the same layout
at commit `5ccb627`, and again at commit `887ba6c`, whose bench adds two
bursts where rounding leaves u^H P u at zero and below, gave the same verdict
and figures, with 30 checks passing, among them the one that compares them
with `runs/signoff.csv`.

Since run p18 (`runs/14_one_column_at_62.rst`), the routed repair buffers, at
its driver, each net that its own routing leaves over the flow's slew limit,
which cured p18's one slew miss at sign-off, and it aims at 0.35 ns of setup
margin at the corners' capacitance in place of 0.15 ns, which took the worst
setup slack at sign-off from +0.0004 ns to +0.119 ns
(`runs/15_routed_slew_and_margin.rst`, run p20). Since p20 it also balances
the three group clock trees again on the routed wires, which took the skew
over `clk` from 0.487 ns to 0.286 ns at the slow corner (run p21). `make ci`, which
now also runs `make checks` and the netlist simulations, passed at commit
`ee4c3d5` from an empty folder in 21 minutes, with a routed netlist
identical to p21's; the later commits change documents only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 8.0 ns at 1.08 V, 125 C, with 5% OCV and 3% uncertainty | setup slack +0.112 ns at sign-off, with the kit's Liberty and 1.12 times the nominal capacitance (+0.136 ns in the flow's routed repair at the same capacitance) | p21 | `fbe3c28` |
| Hold | met at both corners | hold slack +0.069 ns at sign-off (+0.096 ns fast in the flow, at 0.88 times the capacitance) | p21 | `fbe3c28` |
| Cells | about 110,000 | 146,880 synthesized at 6 lanes (218,242 at 12) | p21, runs/01_lane_count.rst | `fbe3c28` (p21), `e69b8c5` (lane count) |
| Cycles a symbol | 1,152 / LANES + 24 (216 at 6 lanes); locked goal 120 | 212 at 6 lanes; 116 at 12 lanes in the unit testbench | bench run `test=workload` | `fbe3c28` |
| Cycles a 128-symbol burst | locked goal 15,999 | 27,187 at 6 lanes; 14,829 at 12 lanes in the unit testbench | bench run `test=workload` | `fbe3c28` |
| Taps against the model | bit for bit | bit for bit on every recorded burst | bench run `test=cases` in the sign-off of p21 | `887ba6c` |
| Bench and mutants | BENCH PASS; 26 of 30 and 14 of 20 mutants caught | BENCH PASS in all 9 runs; 28 of 30 and 18 of 20 (one more proved equivalent); line coverage 98.3%, branch 97.3% | sign-off of p21 | `887ba6c` |
| Outline | 1.5:1 at 62% starting utilization | die 3,231.90 x 2,154.60 um; 61.9% at the floorplan, 67.3% placed | p21, `make check` | `fbe3c28` |
| Scan | 24 chains within ten flops, three groups of eight | 24 chains of 750 to 751 flops, groups of 6,002, 6,002 and 6,001, one lockup latch | p21, `make check` | `fbe3c28` |
| Routing | no overflow, no router violation | global route: 0 gcell edges over capacity; 0 router violations; antennas, routing, DRC and LVS pass at sign-off | p21 | `fbe3c28` |
| Electrical limits | Liberty's and the SDC's slew, load and fanout limits | met in every mode at every corner at sign-off; no pin over the flow's 1.8 ns slew limit after the routed repair | p21 | `fbe3c28` |
| Equivalence | routed netlist equal to the RTL | proved by sign-off, and in two steps through the synthesis netlist in `make ci` | p21 | `fbe3c28` |
| Clock trees | insertion at most 3.0 ns, skew at most 0.5 ns a domain | clk: insertion at most 2.646 ns slow and 1.115 ns fast; skew 0.286 ns slow and 0.131 ns fast. hclk: insertion at most 1.117 ns, skew 0.030 ns slow and 0.010 ns fast (capacitance scaled as at sign-off) | p21, `make checks` | `fbe3c28` |
| Shift stagger | group edges at least 5 ns apart at the flops | at least 12.687 ns slow and 5.400 ns fast | p21, `make checks` | `fbe3c28` |
| Static IR drop | 1.6% at the workload (2% at 1.25 times) | functional 1.15% VDD and 1.10% VSS at sign-off; shift workload 1.360% VDD and 1.333% VSS, 1.701% and 1.666% at 1.25 times (`make checks`) | p21 | `fbe3c28` |
| Hold buffers | under 2% of cell area | 1.774% (3,350 cells, 45,322 um2) | p21, `make checks` | `fbe3c28` |
| Power | no limit; reported | 193.2 mW at sign-off (functional workload) | p21 | `fbe3c28` |
| DRC, LVS, sign-off | SIGNOFF PASS | DRC and LVS pass; SIGNOFF OPEN: the goals (listed) | p21 | `fbe3c28` |

## Status

Closed: the specification (`doc/plan.rst`) with its floorplan, budgets and
clocking, the interface guide, the bit-accurate model, the full RTL, the
self-checking testbench and its mutants, the constraints of the four modes,
and the flow at full size through detailed routing, a routed timing repair,
GDS and the hand-off views with the integration notes of
`doc/integration.rst` (`make handoff`, run on p21). The hand-off needs only a
routed build folder, its mode constraints are resolved for the routed block
and need no other file, and its own checks time them in OpenSTA alone at both
corners, compare the timing views with the routed block at every budgeted
port, and hold the abstract to the netlist, the pin plan, a free TopMetal2 and
the supply taps (`runs/21_handoff_checks.rst`). The outline meets
the 62% starting utilization, and global route ends with no gcell edge over
capacity. The scan shift, four-state reset and memory BIST simulations pass on
the routed netlist of p21, as do the project's IR, crossing, hold-buffer and
clock checks, and `make ci` runs all of them. Sign-off times the block with the kit's own Liberty files, and
the routed repair closes setup and hold at the capacitance that sign-off gives
each corner, with 0.112 ns of setup and 0.069 ns of hold slack left at
sign-off. Every slew, load and fanout limit is met at sign-off. Sign-off's
`faults` item gives each of the project's own checks a bad input, twelve in
all, and each fails on it.

Open, with its figure in `signoff/pending`:

- The two locked throughput goals (`peq:goals:bench_symbol_cycles`, 212
  cycles a symbol against 120, and `peq:goals:bench_burst_cycles`, 27,187
  cycles a burst against 15,999). The limits are stated for 12 lanes; the
  design has 6, set from the cell count as the requirements ask, where the
  required rate is 216 cycles a symbol. The locked limits misstate the
  requirement at 6 lanes and stay listed.

Known weaknesses of the verification:

- Four mutants survive in the sign-off of p21. Mutant 15 (the stagger gate's
  test enable held at the shift mux select) changes nothing that the bench can
  see, since both nets are `scan_en` in every mode. Mutants 6 and 104 (a
  capture-full term of the BIST drain wait, and the gain unit's accept
  condition for `pshift`) change no reachable output. Mutant 90 (a lane's
  `start_in` without reset) differs only before the first start after a reset
  that the interface forbids.
- The gain unit indexes `lane_word` with a three-bit lane counter and `shift`
  with a five-bit column counter (`rtl/peq_gain.sv`, lines 449 and 494 in
  the reference synthesis's warnings), so either read could pass the end of
  its array. Both counters are reset and wrap at the last lane or column, so
  no reachable state reads past the end, but the reads are x sources in the
  RTL and the equivalence proofs let such an x take any value. A trial that
  reads both arrays through views padded with zeros passed the bench, but
  its layout missed the clock insertion limit, and it was not taken
  (`runs/17_padded_reads_trial.rst`, runs ar1 to ar3).
- The clock insertion of p21 (2.646 ns at most, slow) leaves 0.354 ns to the
  3.0 ns limit, and that margin rests on the tree builder's choice of leaf
  cells. In trial ar1 a netlist 281 cells larger got `sg13g2_buf_4` leaves
  in place of inverters, and the insertion reached 3.086 ns. Holding the
  leaves to inverters (ar2) shortened the trees but parted four store
  macros' clock pins from their read registers, which then missed setup by
  0.19 ns, and with the cell kinds of p21's trees held (ar3) the same
  netlist missed setup by 0.049 ns. `make ci` fails on both, since it holds the routed slack to
  `signoff/pending` and runs `make checks`, but the flow does not steer the
  tree builder away from either.
- The scan test of the bench sees the group shift clocks only where no chain
  reaches `scan_out`, as in the RTL and the synthesized netlist, whose
  registers keep their function in shift. At the end of a shift it reads ID
  (answered on group 2's shift clock) and CONFIG (which crosses to group 1)
  and compares the wait counts with those in capture, and it requests a BIST,
  whose controller is on group 0, and waits for STATUS to show it running. A
  copy of the RTL whose group 0 shift clock stops in shift fails there. The
  test does not see the order of the group edges, and on a stitched netlist it
  leaves the clocks to the netlist shift simulation. The staggered clocks are
  timed in the shift mode.
- The kit has one set of extraction rules, which is nominal. Sign-off, the
  flow's last routed repair, the clock check and the hand-off views scale its
  capacitance by 1.12 at the slow corner and 0.88 at the fast one, and leave
  the resistance as it is. The repairs before routing estimate the wires at
  nominal values.
- The flow's timing and sign-off's part on stages with slow edges. On a BIST
  data path (`u_mbist.pattern_q` to a lane SRAM's `A_BIST_DIN[0]`), through
  `sg13g2_inv_1` cells with 1.2 ns slews, sign-off read 0.19 ns less slack
  than the flow in p19. The routed repair now aims at 0.35 ns of margin, which
  covers that gap on the paths it reaches; the worst paths left are SRAM read
  paths, which the repair cannot shorten, and there the two read +0.136 and
  +0.112 ns (p21). Hold at an input port reads +0.069 ns at sign-off where
  the flow's report reads more. No check bounds the gap elsewhere
  (`runs/15_routed_slew_and_margin.rst`).
- The routed repair's slew mend buffers a net at its driver. In run o11 that
  did not cure one net in three rounds; in p20 and p21 it cured the one net
  it met. It reports what it leaves, and sign-off's `electrical` item judges
  it.
- The three group trees of `clk` are balanced to each other only by their
  mean arrivals, at the tree stage and again after routing; the skew over
  `clk` is 0.286 ns at the slow corner in p21. The routed balance adds whole
  buffers of about 0.105 ns and could overshoot by a round (its first trial
  did, `runs/16_routed_clock_balance.rst`).
- The sign-off comparison of the synthesized netlist with the RTL is not a
  full proof: 1,202 of 58,862 compare points, all of them products or sums of
  products, rest on 20,000 random cycles (sign-off of p21; 1,432 in p20).
  The project's own proof in `make ci`, guided by the stages of synthesis,
  proves the synthesized netlist equal to the RTL in full and the routed
  netlist equal to the synthesized one (rehearsal at `ee4c3d5`).
- The locked throughput goals are stated for 12 lanes. The design has 6,
  chosen from the cell count, so those two goals stay open.
- The timing views are written by the router's timer, whose clock tree
  delays are shorter than OpenSTA's. Against the routed block in OpenSTA the
  views read input hold up to 0.027 ns smaller and clock to output up to
  0.021 ns shorter at the slow corner (p21). `make check-views` allows
  0.030 ns, and the integration notes leave that margin to the top level.
- The stand-alone slacks of the hand-off are 0.008 to 0.106 ns better than
  sign-off's. The reference registers of the port budgets explain at most
  0.008 ns of it, and the rest, likely the two extractions, was not traced.
- The GDS carries filler cells but no metal or Activ fill, and sign-off's DRC
  did not check density or run the kit's extra rules, which it leaves out for
  a block of over 10,000 cells. Fill and the density check are left to the
  chip's top level.

## RTL freeze

The RTL is frozen at commit `54413ff`, the last change to `rtl/`. The outline
is fixed from its synthesis: 146,880 cells of 2.090 mm2 and 16 SRAMs of 2.080
mm2 (4.170 mm2), which give a die of 3,231.90 x 2,154.60 um at 61.9%
starting utilization, set by the cell and macro area (`doc/plan.rst`, Die
size). From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit. `runs/07_first_signoff.rst` records the
freeze with the sign-off run that preceded it.

## Use

You need the installed sign-off command `signoff`, which judges the design,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with the IHP SG13G2 kit at `$PDK_ROOT`. Make `build/` a
link to a roomy folder, or let the flow create it.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the bench and its mutants, the flow at full size through detailed routing and its repair, with its misses held to `signoff/pending`, equivalence of the routed netlist with the RTL, early sign-off of the placed design, the floorplan and scan check, `make checks` and the three netlist simulations |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | The flow stage by stage, each from the checkpoint before it |
| `make handoff` | From a routed build folder: GDS, abstract LEF, a Liberty view for each corner, netlist, SPEF, the mode constraints resolved for the routed block, the chain description and table, and the integration notes, in `build/peq/handoff`, with the abstract checked and a list of what was written (2 minutes) |
| `make check-handoff` | Each hand-off SDC on the hand-off netlist and SPEF at both corners, in OpenSTA alone (5 minutes) |
| `make check-views` | Each timing view against the routed block at every budgeted port (2 minutes) |
| `make check` | The floorplan and scan check of the placed design |
| `make checks` | Hold-buffer area, crossings, clock trees at both corners and the shift IR drop, on the routed design |
| `make clock-levels` | The clock trees of the routed design level by level at the slow corner, and the stagger path, in `build/peq/checks/clock_levels_*.txt` (`LEVELS_OUT` moves them); `scripts/clock_levels_table.py` sets the reports of two runs side by side |
| `make -f tools/sim.mk check-reset-x check-bist-netlist check-shift` | Netlist simulations that sign-off does not make |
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
