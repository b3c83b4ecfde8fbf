include = "signoff/ec_lane.limits.toml"
name = "ec_lane-round"
design = "designs/ec_lane-round.json"

[files]
synth = "build/eco/ec_lane/1_synth.v"
odb = "build/eco/ec_lane/8_final.odb"
gds = "build/eco/ec_lane/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.sv"]

# The top's backup SRAM, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Drivers, loads and port budgets, as in the SDC. The lane keeps 40% of a
# period at its ports and leaves the rest to the top's wire.
[[timing.port]]
name = "clk_mac"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5625]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sync_pulse"
modes = ["func"]
input_ns = [0.0, 0.5625]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5625]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5625]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Release 1.1 is an ECO on release 1.0's final lane. The patch replaces
# the fan-in cones of the 36 result and 24 error-sign registers: 651 cells
# in with up to 49 buffers from the repair of the new paths, 474 out, no
# other cell moved or resized. nets_rerouted counts the 845 nets whose
# pins changed, the 474 nets that went with the removed cells, and up to
# 45 neighbours that the router must move. These goals were set from the
# patch before its first route and stay as set. The placement keep is
# left out because it fails on every removed cell; cells_moved and
# cells_removed bound the same.
[frozen]
start = "build/ec_lane/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "functional ECO on release 1.0's routed lane: rounding of the output stage"

[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 474

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1364
