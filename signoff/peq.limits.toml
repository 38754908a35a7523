# Yakushimari-PEQ limits

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 110,000 cells at 12 lanes
cells = 220000

# 2% at 1.25 times the workload's power
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# AHB-Lite fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan clock and its shift groups
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# demodulator stream, west edge
[[timing.port]]
name = "dm_*"
modes = ["func", "bist"]
input_pct = [0, 65]
output_pct = [0, 65]

# result stream, east edge
[[timing.port]]
name = "rs_*"
modes = ["func", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]

# AHB-Lite slave, east edge
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# training throughput at 6 lanes, 1,152 / 6 + 24 cycles a symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 216

# a 128-symbol burst at that rate, 128 x 216 cycles
[[goal]]
figure = "bench_burst_cycles"
max = 27648

# outline of the frozen netlist: 4.170 mm2 of cells and macros at 62% starting
# utilization on a 1.5:1 die, with a 20 um core margin
[[goal]]
figure = "die_area_um2"
max = 6970000
