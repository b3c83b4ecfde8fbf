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

# Release 1.1 at the top is an ECO on release 1.0's final top. The patch
# holds the fan-in cones of the ID register's revision bit, of the sync
# capture register, of the top's reset register and of the top divider's
# counter and clock-gate enable, and one new register (reset_held), whose
# clock comes from reset_reg's leaf net: 38 cells in with the 4 buffers of
# the repair of the new paths (42), 23 out, no other cell moved or resized.
# nets_rerouted counts the 129 nets whose pins changed, the 23 nets that
# went with the removed cells and up to 20 neighbours that the router must
# move (172). These goals come from the patch before its route and are
# not raised after it. The lanes' new layout comes in through their views.
[frozen]
start = "build/ec_top/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_startup.reset_held_reg"]
reason = "functional ECO on release 1.0's routed top: revision field of the ID register, first sync pulse at release, reset entry; the reset-entry repair adds one register, u_startup.reset_held_reg, as a new sink on reset_reg's clk_sym leaf net, and the tree is otherwise unchanged"

[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "cells_removed"
max = 23

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 172
