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

# Port budgets of the partition, one set for all four placements, as constraints/tm_queue.sdc
# sets them. A path to or from one of the top's steering registers has 40% of the period
# outside. The departure port, which the top wires straight to its pins, has the
# specification's south budget with the top's port buffer, reset gate and unshared clock
# paths on top: 720 ps outside, 5 ns in shift. The far copies' needs set the rest: 850 ps
# on the chain inputs and 910 ps on the chain outputs (5 ns in shift), 700 ps on the BIST
# commands, flush, hold, reset, scan_en and test_mode, 560 ps on the head-length return's
# flow, and outputs to the steering registers stable for 70 ps after the mean clock arrival.
[[timing.port]]
name = "dep_ready"
modes = ["func", "bist"]
input_ns = [-0.035, 0.72]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dep_ready"
modes = ["shift"]
input_ns = [-0.035, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dep_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dep_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [-0.035, 0.85]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.035, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.91]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hold"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "flush"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bist_cmd*"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lkr_flow*"
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bist_fail*"
modes = ["func", "bist"]
output_ns = [-0.07, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_fail*"
modes = ["shift"]
output_ns = [-0.07, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clearing"
modes = ["func", "bist"]
output_ns = [-0.07, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clearing"
modes = ["shift"]
output_ns = [-0.07, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "idle"
modes = ["func", "bist"]
output_ns = [-0.07, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "idle"
modes = ["shift"]
output_ns = [-0.07, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "enq_credit"
modes = ["func", "bist"]
output_ns = [-0.07, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "enq_credit"
modes = ["shift"]
output_ns = [-0.07, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lku_valid"
modes = ["func", "bist"]
output_ns = [-0.07, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lku_valid"
modes = ["shift"]
output_ns = [-0.07, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lku_flow*"
modes = ["func", "bist"]
output_ns = [-0.07, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lku_flow*"
modes = ["shift"]
output_ns = [-0.07, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
