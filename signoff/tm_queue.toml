include = "signoff/tm_queue.limits.toml"
design = "designs/tm_queue.json"

[files]
synth = "build/tm_queue/synth.v"
odb = "build/tm_queue/final.odb"
gds = "build/tm_queue/final.gds"

# one constraint file for all modes, which it tells apart by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/tm_queue.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tm_queue.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tm_queue.sdc"]

# Port budgets of the partition, one set for all four placements. A path to or from one of
# the top's steering registers has 40% of the period outside. The departure port, which the
# top wires straight to its pins, has the specification's south budget with the top's port
# buffer, reset gate and unshared clock paths on top: 720 ps outside.
[[timing.port]]
name = "dep_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Outside shift the scan ports are held still but stay timed. The far copies lie up to 500 um
# from the block's west edge, so these pins leave 700 ps outside.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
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
