include = "signoff/ec_lane.limits.toml"
design = "designs/ec_lane.json"

[files]
synth = "build/ec_lane/1_synth.v"
odb = "build/ec_lane/8_final.odb"
gds = "build/ec_lane/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The top's backup SRAM, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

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
