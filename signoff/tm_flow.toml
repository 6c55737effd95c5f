include = "signoff/tm_flow.limits.toml"
design = "designs/tm_flow.json"

[files]
synth = "build/tm_flow/synth.v"
odb = "build/tm_flow/final.odb"
gds = "build/tm_flow/final.gds"

# one constraint file for all modes, which it tells apart by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/tm_flow.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tm_flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tm_flow.sdc"]

# port budgets of the partition: a path to or from one of the top's pin or steering
# registers has 40% of the period outside, and the arrival pins, right under the top's
# arrival register, 300 ps
[[timing.port]]
name = "arr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the 64-word SRAMs are in the queues, which the top's bench builds around this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the chains off, and the flow swaps in scan flops and stitches them after placement"
