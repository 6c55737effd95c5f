include = "signoff/huila_tm.limits.toml"
design = "designs/huila_tm.json"

[files]
synth = "build/huila_tm/synth.v"
odb = "build/huila_tm/final.odb"
gds = "build/huila_tm/final.gds"

# one constraint file for all modes, which it tells apart by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/huila_tm.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/huila_tm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huila_tm.sdc"]

# The locked limits give the scan ports the tester's 4 ns in shift alone. In the other modes
# they carry nothing, but the last flop of each chain still drives its scan_out, so they take
# the north edge's 470 ps there. Clocks and resets have no budget, only the pins' driver.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

# hardened partitions, from their own runs
[[macro]]
name = "tm_queue"
lef = "build/huila_tm/blocks/tm_queue.lef"
gds = "build/tm_queue/final.gds"
lib = { slow = "build/huila_tm/blocks/tm_queue_SS.lib", typical = "build/huila_tm/blocks/tm_queue_TT.lib", fast = "build/huila_tm/blocks/tm_queue_FF.lib" }
report = "build/signoff/tm_queue/report.json"

[[macro]]
name = "tm_flow"
lef = "build/huila_tm/blocks/tm_flow.lef"
gds = "build/tm_flow/final.gds"
lib = { slow = "build/huila_tm/blocks/tm_flow_SS.lib", typical = "build/huila_tm/blocks/tm_flow_TT.lib", fast = "build/huila_tm/blocks/tm_flow_FF.lib" }
report = "build/signoff/tm_flow/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the chains off, and the flow swaps in scan flops and stitches them after placement"

# APB to core: a four-phase request and acknowledge, each through two flops of tm_sync2
[[crossing]]
scheme = "synchroniser"
from = ["apb_req", "u_apb_reset.sync_q"]
to = ["u_regs.u_sync.meta_q*"]
reason = "the APB request and the synchronized APB reset reach the core domain through u_regs.u_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_ack", "registers_open"]
to = ["u_apb.u_sync.meta_q*"]
reason = "the acknowledge and the register-block state reach the APB domain through u_apb.u_sync"

[[crossing]]
scheme = "qualified"
from = ["apb_req_write", "apb_req_addr", "apb_req_wdata"]
reason = "held by the APB side while the request is high, and taken by the core side only after its synchronized copy rises"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "core_error"]
reason = "held by the core side while the acknowledge is high, and taken by the APB side only after its synchronized copy rises"

# resets: each pin is released through its own tm_reset_sync, which test_mode bypasses
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through two flops on the reset's own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode passes both reset pins straight to the registers, so the tester holds them while it shifts"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch of chain 15, open while clk is low, between its clk and apb_clk flops"
