include = "signoff/peq.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder, which a run may name with -D build=FOLDER
[vars]
build = "build/peq"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/peq_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/peq_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The kit's own Liberty files, which synthesis and the layout flow read. Without these
# entries the standard cells and the 512x64 SRAM are timed with the open flow
# platform's copies, an older revision whose cells are faster.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after the first global placement"

# lockup latches, where a scan chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of a chain's stretch on one clock tree for half a cycle, so that the next tree's first flop does not take it early"

# AHB inputs that carry no meaning for this slave
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_mastlock", "ahb_prot", "ahb_trans[0]"]
reason = "the slave answers every transfer of a burst as a single one, has no locked or protected area, and treats SEQ like NONSEQ, so burst type, lock, protection and the low bit of HTRANS are not read"

# Clock-domain crossings between the fabric (hclk) and the core (clk), as the plan's
# AHB crossing describes: a request and an acknowledge level, each through two flops,
# with the command and the answer held in registers while they cross
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.ack"]
reason = "the four-phase handshake of an AHB transfer: the fabric's request level and the core's acknowledge level each pass two flops of peq_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_core_sync.meta", "u_clocks.u_core_sync.stable", "u_clocks.u_fabric_sync.meta", "u_clocks.u_fabric_sync.stable"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer on each of the core and fabric trees; the fabric state machine reads the fabric synchronizer only through a second two-flop synchronizer on hclk, cleared by hresetn, which is a path within hclk and no crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_write", "u_ahb.cross_window", "u_ahb.cross_register", "u_ahb.cross_modem", "u_ahb.cross_tap", "u_ahb.cross_wdata"]
to = ["u_ahb.cmd_write", "u_ahb.cmd_window", "u_ahb.cmd_register", "u_ahb.ahb_window_write", "u_ahb.ahb_window_modem", "u_ahb.ahb_window_tap", "u_ahb.ahb_window_data"]
reason = "the command is loaded in the fabric before the request rises and held until the acknowledge returns; the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.core_rdata", "u_ahb.core_error"]
to = ["u_ahb.ahb_rdata", "u_ahb.ahb_resp", "u_ahb.ahb_readyout", "u_ahb.fabric_state"]
reason = "the core writes its answer before it raises the acknowledge and holds it until the request falls; the fabric takes it only on the synchronized acknowledge"

# fabric reset, released in step with hclk
[[timing.port]]
name = "hresetn"
modes = ["func", "bist"]
input_pct = [0, 50]

# BIST request and result, one register each at the south edge
[[timing.port]]
name = "mbist_*"
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan outputs outside test: held low by test_mode at their gates, so they have no
# budget, and the SDC gives them a delay of 0
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0, 0]

# test controller: inputs change 40 ns after scan_clk rises, outputs strobed at 45 ns
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [40, 40]
output_ns = [5, 5]

# every port: driven by a buffer of drive 4, about 100 um of route outside
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# the kit's main DRC rules, as a release run of a block over 10,000 cells takes them
[decks]
extra_rules = false

# the kit's own technology and cell views, as the layout flow reads them
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The project's own checks, each given a bad input in a copy of the build. The netlist
# simulations take the routed netlist, the layout checks its DEF and extraction.
[[fault]]
name = "crossing_buffered"
build = "cp tests/cases/checks/crossing_buffered.v $build/final.v"
command = "python3 scripts/check_crossings.py $build/final.v"
says = "FAIL: 2 synchronizer bits or counts miss the rule"
needs = ["$build/final.v"]

[[fault]]
name = "crossing_reset_read"
build = "cp tests/cases/checks/crossing_reset_read.v $build/final.v"
command = "python3 scripts/check_crossings.py $build/final.v"
says = "FAIL: 2 flops on hclk read registers that rst_n clears"
needs = ["$build/final.v"]

[[fault]]
name = "hold_heavy"
build = "cp tests/cases/checks/hold_heavy.def $build/final.def"
command = "python3 scripts/check_area.py $build/final.def"
says = "FAIL: hold buffer area"
needs = ["$build/final.def"]

[[fault]]
name = "macro_turned"
build = "python3 tests/cases/faults/turn_macro.py $build/placed.def"
command = "python3 scripts/check_floorplan.py --def $build/placed.def --settings flow/settings --taps $build/power_taps.txt --chains $build/scan_chains.json --pending signoff/pending"
says = "FAIL macro orientation"
needs = ["$build/placed.def", "$build/power_taps.txt", "$build/scan_chains.json"]

[[fault]]
name = "router_violations"
build = "python3 tests/cases/faults/router_count.py $build/eco_drc_count.txt 3"
command = "python3 scripts/flow_gate.py --pending signoff/pending --slack $build/eco_report.txt --congestion $build/global_route_congestion.rpt --router $build/eco_drc_count.txt"
says = "FAIL, not listed in signoff/pending: 3 violations"
needs = ["$build/eco_report.txt", "$build/global_route_congestion.rpt", "$build/eco_drc_count.txt"]

[[fault]]
name = "overflow_unlisted"
build = "python3 tests/cases/faults/congestion_edges.py $build/global_route_congestion.rpt 3"
command = "python3 scripts/flow_gate.py --pending signoff/pending --slack $build/eco_report.txt --congestion $build/global_route_congestion.rpt --router $build/eco_drc_count.txt"
says = "FAIL, not listed in signoff/pending: 3 gcell edges over capacity"
needs = ["$build/eco_report.txt", "$build/global_route_congestion.rpt", "$build/eco_drc_count.txt"]

[[fault]]
name = "spef_header"
build = "python3 tests/cases/faults/spoil_spef.py $build/final.spef"
command = "python3 scripts/scale_spef.py $build/final.spef 1.12 $build/fault_slow.spef"
says = "capacitance 0.12.3 is not a number"
needs = ["$build/final.spef"]

[[fault]]
name = "reset_sync_unreset"
build = "python3 tests/cases/faults/tie_pin.py $build/final.v RESET_B 1 'u_clocks\\.u_core_sync\\.(meta|stable)\\$.*' --count 2"
command = "make -f tools/sim.mk check-reset-x NETSIM_NETLIST=$build/final.v NETSIM_BUILD=$build/netsim-fault"
says = "RESET-X FAIL"
needs = ["$build/final.v"]

[[fault]]
name = "bist_enable_tied"
build = "python3 tests/cases/faults/tie_pin.py $build/final.v A_BIST_EN 0 'u_store\\.gen_macro\\[7\\]\\.u_sram\\.u_macro'"
command = "make -f tools/sim.mk check-bist-netlist NETSIM_NETLIST=$build/final.v NETSIM_BUILD=$build/netsim-fault"
says = "BIST FAIL"
needs = ["$build/final.v"]

[[fault]]
name = "chain_broken"
build = "python3 tests/cases/faults/tie_pin.py $build/final.v SCD 0 'u_clocks\\.u_core_sync\\.stable\\$.*'"
command = "make -f tools/sim.mk check-shift NETSIM_FINAL=$build/final.v NETSIM_BUILD=$build/netsim-fault"
says = "SHIFT FAIL"
needs = ["$build/final.v", "$build/scan_chains.json"]

[[fault]]
name = "handoff_clock_removed"
build = "python3 tests/cases/faults/drop_clock.py $build/handoff/peq_func.sdc hclk"
command = "python3 scripts/check_handoff.py --handoff $build/handoff --out $build/checks/handoff-fault --modes func --corners fast"
says = "not applied as written"
needs = ["$build/handoff/final.v", "$build/handoff/peq_fast.spef", "$build/handoff/peq_func.sdc"]

[[fault]]
name = "view_other_corner"
build = "cp $build/handoff/peq_fast.lib $build/handoff/peq_slow.lib"
command = "python3 scripts/check_views.py --handoff $build/handoff --views-sdc $build/handoff_work/views.sdc --out $build/checks/views-fault --corners slow"
says = "FAIL slow"
needs = ["$build/handoff/final.v", "$build/handoff/peq_slow.spef", "$build/handoff/peq_slow.lib", "$build/handoff/peq_fast.lib", "$build/handoff_work/views.sdc"]

[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/cases/faults/move_pin.py $build/handoff/peq.lef dm_valid north"
command = "python3 scripts/check_abstract.py --lef $build/handoff/peq.lef --netlist $build/handoff/final.v --gds $build/handoff/final.gds --def $build/final.def --taps $build/power_taps.txt"
says = "FAIL pin edges"
needs = ["$build/handoff/peq.lef", "$build/handoff/final.v", "$build/handoff/final.gds", "$build/final.def", "$build/power_taps.txt"]
