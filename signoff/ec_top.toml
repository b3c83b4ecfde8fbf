include = "signoff/ec_top.limits.toml"
design = "design.json"

[files]
synth = "build/ec_top/1_synth.v"
odb = "build/ec_top/8_final.odb"
gds = "build/ec_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_top.shift.sdc"]

[[macro]]
name = "ec_lane"
lef = "build/ec_lane/views/ec_lane.lef"
gds = "build/ec_lane/8_final.gds"
lib = { slow = "build/ec_lane/views/ec_lane_SS.lib", typical = "build/ec_lane/views/ec_lane_TT.lib", fast = "build/ec_lane/views/ec_lane_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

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
