# Block top (ec_top) with its eight lane partitions
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 0.4

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

# Only the lanes divide by two, so the top's own SDC may have no clk_upd
[[timing.clock]]
name = "clk_upd"
modes = ["func"]
optional = true
period_ns = 1.875
uncertainty_ns = [0.010, 0.056]

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 3.75
uncertainty_ns = [0.010, 0.112]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# West: receive and transmit words from the AFE
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 1.5]

# East: cancelled words to the equalizer
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 1.9]

# North: configuration stream, both directions
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# North: divider sync pulse on clk_mac
[[timing.port]]
name = "sync_pulse"
modes = ["func"]
input_ns = [0.0, 0.40]

# Sustained 10G workload, all eight lanes
[[goal]]
figure = "bench_samples_per_sym_cycle"
min = 24.0

# Latency from receive word to cancelled word, in clk_sym cycles
[[goal]]
figure = "bench_max_latency_sym_cycles"
max = 9.0

[[goal]]
figure = "latency_spread_sym_cycles"
value = "bench_max_latency_sym_cycles - bench_min_latency_sym_cycles"
max = 0.0

# Outline at RTL freeze: 218.376 x 540.540 um die, about 1:2.5
[[goal]]
figure = "die_area_um2"
max = 118040.964
