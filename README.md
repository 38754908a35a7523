# Yakushimari-PEQ

Yakushimari-PEQ is the ranging equalizer engine of a cable headend upstream
receiver. Eight burst demodulators share it. For each ranging burst it trains a
24-tap complex equalizer by exponentially weighted recursive least squares,
convolves it with the modem's stored pre-equalizer, normalizes the main tap to
unity, stores the 24 taps around it and returns them with the modem's service
ID. It is one flat block, `peq`, in IHP SG13G2 at 125 MHz, with six RLS lanes,
16 SRAMs and staggered-clock scan in 24 chains.

![Routed layout](runs/final.png)

The design is **not signed off**: `signoff run` in full ends in SIGNOFF
OPEN (29 checks pass; the two locked throughput goals are open). The block is
routed at full size with no router violation, meets setup and hold in all four
modes at every corner with the kit's own Liberty files, passes DRC and LVS, and
is proved equal to the RTL. The layout figures below come from run p14, a
clean build of the flow at commit `0be8bdc`, and the sign-off figures from
`signoff run` in full on p14 at the same commit
(`runs/11_kit_liberty_and_corner_repair.rst`); a row that names another run
says so. Sign-off now reads the kit's Liberty files, as synthesis and the flow
do, in place of the open flow platform's older copies, and the flow's routed
repair ends with a repair at the corners' scaled capacitance, which took the
slow corner from -0.113 ns to +0.057 ns at sign-off. `make ci` at commit
`21f4b71` rebuilt the flow from an empty folder with the same results (slow
setup +0.030 ns and fast hold +0.094 ns at the corners' capacitance, 2 gcell
edges over capacity, 0 router violations) in 14 minutes; the flow has not
changed since `0be8bdc`. The later commits change documents and
`signoff/pending` only. Every miss stands in
`signoff/pending` with its figure and cause.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.0 ns at 1.08 V, 125 C, with 5% OCV and 3% uncertainty | setup slack +0.057 ns at sign-off, with the kit's Liberty and 1.12 times the nominal capacitance (+0.030 ns in the flow's routed repair at the same capacitance, +0.09 ns at nominal) | p14 |
| Hold | met at both corners | hold slack +0.091 ns at sign-off (+0.094 ns fast in the flow, at 0.88 times the capacitance) | p14 |
| Cells | about 110,000 | 146,880 synthesized at 6 lanes (218,242 at 12) | p14, runs/01_lane_count.rst |
| Cycles a symbol | 1,152 / LANES + 24 (216 at 6 lanes); locked goal 120 | 212 at 6 lanes; 116 at 12 lanes in the unit testbench | bench run `test=workload` |
| Cycles a 128-symbol burst | locked goal 15,999 | 27,187 at 6 lanes; 14,829 at 12 lanes in the unit testbench | bench run `test=workload` |
| Taps against the model | bit for bit | bit for bit on every recorded burst | bench run `test=cases` |
| Bench and mutants | BENCH PASS; 26 of 30 and 14 of 20 mutants caught | BENCH PASS in all 9 runs; 28 of 30 and 18 of 20 (one more proved equivalent) | sign-off of p14 |
| Outline | 1.5:1 at 62% starting utilization | die 3,509.73 x 2,339.82 um; 52.4% at the floorplan, 56.9% placed (open) | p14, runs/05_full_utilization.rst |
| Scan | 24 chains within ten flops, three groups of eight | 24 chains of 750 to 751 flops, groups of 6,002, 6,002 and 6,001, one lockup latch | p14, `make check` |
| Routing | no overflow, no router violation | global route overflow on 2 gcell edges (open), 0 router violations; antennas, routing, DRC and LVS pass at sign-off | p14, runs/08_clock_skew_and_overflow.rst |
| Equivalence | routed netlist equal to the RTL | proved by sign-off, and in two steps through the synthesis netlist in `make ci` | p14 |
| Clock trees | insertion at most 3.0 ns, skew at most 0.5 ns a domain | clk: insertion at most 2.721 ns slow and 1.152 ns fast; skew 0.241 ns slow and 0.176 ns fast. hclk: insertion at most 1.375 ns, skew 0.053 ns slow and 0.014 ns fast (capacitance scaled as at sign-off) | p14, `make checks` |
| Shift stagger | group edges at least 5 ns apart at the flops | at least 12.097 ns slow and 5.186 ns fast | p14, `make checks` |
| Static IR drop | 1.6% at the workload (2% at 1.25 times) | functional 1.186% VDD and 1.235% VSS at sign-off; shift workload 1.355% VDD and 1.388% VSS, 1.694% and 1.735% at 1.25 times (`make checks`) | p14 |
| Hold buffers | under 2% of cell area | 1.180% (2,207 cells, 30,166 um2) | p14, `make checks` |
| Power | no limit; reported | 191.2 mW at sign-off (functional workload) | p14 |
| DRC, LVS, sign-off | SIGNOFF PASS | DRC (590 rules) and LVS pass; SIGNOFF OPEN, with only the goals open | p14 |

## Status

Closed: the specification (`doc/plan.rst`) with its floorplan, budgets and
clocking, the interface guide, the bit-accurate model, the full RTL, the
self-checking testbench and its mutants, the constraints of the four modes,
and the flow at full size through detailed routing, a routed timing repair,
GDS and the hand-off views. The scan shift, four-state reset and memory BIST
simulations pass on the routed netlist of p14, as do the project's IR,
crossing, hold-buffer and clock checks. Sign-off times the block with the
kit's own Liberty files, and the routed repair closes setup and hold at the
capacitance that sign-off gives each corner; the clock check and the hand-off
timing views scale the extraction alike. The clock skew over `clk` meets its
limit since the trees were held to 0.15 ns each (0.236 ns in p13, 0.521 ns in
p12), and the scan test of the bench catches a stopped group shift clock (mutant 11
of p12) and a stopped group 0 shift clock (a copy of the RTL).

Sign-off's `faults` item gives each of the project's own checks (crossings,
hold-buffer area, floorplan and scan, flow gate, capacitance scaling, reset
synchronizers, BIST enables, chains) a bad input and passed 8 of 8 on the
build of p14 (`signoff run --only faults`, at commit `21f4b71`); the full
sign-off of p14 ran before that item existed.

Open, each with its figure in `signoff/pending`:

- The two locked throughput goals (`peq:goals:bench_symbol_cycles`, 212
  cycles a symbol against 120, and `peq:goals:bench_burst_cycles`, 27,187
  cycles a burst against 15,999). The limits are stated for 12 lanes; the
  design has 6, set from the cell count as the requirements ask, where the
  required rate is 216 cycles a symbol. The locked limits misstate the
  requirement at 6 lanes and stay listed.
- Starting utilization (`floorplan_utilization`): 52.4% at the floorplan and
  56.9% placed against 62%. The store column's four facing pairs set the core
  height. Three plans at 61.9% missed it: two with two lane columns
  overflowed global route on 5,354 and 2,279 gcell edges (runs p8 and c1,
  `runs/09_pin_channels_and_outline.rst`), and one with a single lane column
  and the bank pairs back to back routed with 0 router violations and met
  timing (run p15, +0.021 ns slow), but left 362 edges over capacity, a shift
  IR drop of 1.896% on VDD and a buffer behind a reset synchronizer's first
  stage; the fixes for those gave a new placement draw at -0.104 ns with
  3,612 edges (run p16, `runs/12_one_lane_column.rst`). The flow stays at the
  52.4% outline.
- Global route overflow (`flow_overflow`): 2 gcell edges in runs p13 and p14 (18 in
  p12), one Metal2 track each beside the lowest bank pair's channel, which the
  detailed router clears. The count follows the placement seed
  (`runs/08_clock_skew_and_overflow.rst`); fourteen floorplan and placement
  variants, each over three seeds, left between 1 and 2,648 edges and none
  removed it or beat the committed floorplan on its seed. More router rounds
  left the same 2 edges, and moving the cells out of the gcells around them
  raised the count on every seed (`runs/09_pin_channels_and_outline.rst`).
  Four rounds of ripping up and routing again the 33 nets over the last edges
  left the same 2 (run rr1, `runs/12_one_lane_column.rst`). What is left runs along the face
  of the bank column, where the read data of all eight banks meet at one
  multiplexer.

Known weaknesses of the verification:

- Four mutants survive in the sign-off of p14. Mutant 15 (the stagger gate's
  test enable held at the shift mux select) changes nothing that the bench can
  see, since both nets are `scan_en` in every mode. Mutants 6 and 104 (a capture-full term of the
  BIST drain wait, and the gain unit's accept condition for `pshift`) change
  no reachable output. Mutant 90 (a lane's `start_in` without reset) differs
  only before the first start after a reset that the interface forbids.
- The RTL of the gain unit reads `lane_word` and `shift` past their ends
  (`rtl/peq_gain.sv` lines 449 and 494), which gives x in simulation. The
  equivalence proof therefore lets an x of the RTL take any value.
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
  nominal values, so in p14 the last routed repair found 63 endpoints short of
  its 0.05 ns setup margin (worst -0.174 ns), resized 253 cells for setup and
  added 128 hold buffers, and routed 947 nets again.
- The sign-off comparison of the synthesized netlist with the RTL is not a
  full proof: 1,435 of 58,862 compare points rest on 20,000 random cycles
  (sign-off of p14). The routed netlist is proved equal to the synthesized one.
- The locked throughput goals are stated for 12 lanes. The design has 6,
  chosen from the cell count, so those two goals stay open.

## RTL freeze

The RTL is frozen at commit `54413ff`, the last change to `rtl/`. The outline
is fixed from its synthesis: 146,880 cells of 2.090 mm2 and 16 SRAMs of 2.080
mm2 (4.170 mm2), which give a die of 3,509.73 x 2,339.82 um at 52.4%
starting utilization, bound by the store column's height (`doc/plan.rst`, Die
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
| `make ci` | The test command: sign-off of the bench and its mutants, the flow at full size through detailed routing and its repair, with its misses held to `signoff/pending`, equivalence of the routed netlist with the RTL, early sign-off of the placed design and the floorplan and scan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | The flow stage by stage, each from the checkpoint before it |
| `make handoff` | GDS, abstract LEF, a Liberty view for each corner, netlist, SPEF, the mode constraints and the chain description, in `build/peq/handoff` |
| `make check` | The floorplan and scan check of the placed design |
| `make checks` | Hold-buffer area, crossings, clock trees at both corners and the shift IR drop, on the routed design |
| `make -f tools/sim.mk check-reset-x check-bist-netlist check-shift` | Netlist simulations that sign-off does not make |
| `make signoff` | A clean build to the hand-off views, then `signoff run` in full and all the checks above |

A stage is redone when the content of its inputs changes, not their dates.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, schedule,
  floorplan, power grid, timing budgets, clocks and constraints
- `doc/interface.rst`: ports, streams, registers, resets, BIST and test mode,
  as a testbench sees them
- `doc/design_review.rst`: the review findings and the tests or runs that
  cover them
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step
