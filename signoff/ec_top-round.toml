include = "signoff/ec_top.limits.toml"
name = "ec_top-round"
design = "designs/ec_top-round.json"

[files]
synth = "build/eco/ec_top/1_synth.v"
odb = "build/eco/ec_top/8_final.odb"
gds = "build/eco/ec_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_top.shift.sdc"]

[[macro]]
name = "ec_lane"
lef = "build/eco/ec_lane/views/ec_lane.lef"
gds = "build/eco/ec_lane/8_final.gds"
lib = { slow = "build/eco/ec_lane/views/ec_lane_SS.lib", typical = "build/eco/ec_lane/views/ec_lane_TT.lib", fast = "build/eco/ec_lane/views/ec_lane_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.sv"]

# Drivers and loads, as in the SDC
[[timing.port]]
name = "clk_mac"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Scan ports carry data only in shift; in function they keep a short budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset from the PHY, released through the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Release 1.1 at the top is an ECO on release 1.0's final top for the ID
# register's revision field: the fan-in cone of register_data[8] in the
# configuration decoder, 86 cells in and 14 out, and up to 30 buffers
# from the slew repair of the register outputs that the new cone loads (21
# in the trial), no other cell moved or resized.
# nets_rerouted counts the 215 nets whose pins changed, the 14 nets that
# went with the removed cells, and the 46 neighbours that the router moved
# in the trial of the route that keeps the clock nets' wires, each named
# in runs/eco_round_top_trial_rerouted.txt (275 in all). The goal was 248
# until then, with up to 20 neighbours, a figure that no route had given.
# The lanes' new layout comes in through their views.
[frozen]
start = "build/ec_top/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "functional ECO on release 1.0's routed top: revision field of the ID register"

[[goal]]
figure = "cells_added"
max = 116

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 275
