# Lane partition (ec_lane), hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_upd"
modes = ["func"]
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

# Outline at RTL freeze: 93.150 x 113.130 um die, 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 10538.060
