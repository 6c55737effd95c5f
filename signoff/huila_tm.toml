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
# the chip holds them still, but the last flop of each chain still drives its scan_out, so
# they take 150 ps there, as does test_mode, and leave the rest of the period to the wire
# along the block and the queue partitions' 850 ps. Clocks and resets have no budget,
# only the pins' driver.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.15]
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

# hardened partitions, from the hand-off sets that make top-views writes from their routed
# databases
[[macro]]
name = "tm_queue"
lef = "build/huila_tm/blocks/tm_queue/tm_queue.lef"
gds = "build/huila_tm/blocks/tm_queue/tm_queue.gds"
lib = { slow = "build/huila_tm/blocks/tm_queue/tm_queue_SS.lib", typical = "build/huila_tm/blocks/tm_queue/tm_queue_TT.lib", fast = "build/huila_tm/blocks/tm_queue/tm_queue_FF.lib" }
report = "build/signoff/tm_queue/report.json"

[[macro]]
name = "tm_flow"
lef = "build/huila_tm/blocks/tm_flow/tm_flow.lef"
gds = "build/huila_tm/blocks/tm_flow/tm_flow.gds"
lib = { slow = "build/huila_tm/blocks/tm_flow/tm_flow_SS.lib", typical = "build/huila_tm/blocks/tm_flow/tm_flow_TT.lib", fast = "build/huila_tm/blocks/tm_flow/tm_flow_FF.lib" }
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

# resets: each pin is released through its own tm_reset_sync, which test_mode bypasses.
# Sign-off does not search the shift mode, where the bypass hands both pins to the registers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through two flops on the reset's own clock"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch of chain 15, open while clk is low, between its clk and apb_clk flops"

# Power enters at the chip's bumps on M9: each supply on a square array of 40 um, VSS half a
# pitch off VDD, 16 um pads. Three points along each M9 strap of the bump's supply under its
# pad, as flow/top/bumps.tcl writes them.
[power]
sources.VDD = [
  ["M9", 4.540, 7.315],
  ["M9", 4.540, 13.315],
  ["M9", 4.540, 19.315],
  ["M9", 10.540, 7.315],
  ["M9", 10.540, 13.315],
  ["M9", 10.540, 19.315],
  ["M9", 16.540, 7.315],
  ["M9", 16.540, 13.315],
  ["M9", 16.540, 19.315],
  ["M9", 4.540, 47.315],
  ["M9", 4.540, 53.315],
  ["M9", 4.540, 59.315],
  ["M9", 10.540, 47.315],
  ["M9", 10.540, 53.315],
  ["M9", 10.540, 59.315],
  ["M9", 16.540, 47.315],
  ["M9", 16.540, 53.315],
  ["M9", 16.540, 59.315],
  ["M9", 4.540, 87.315],
  ["M9", 4.540, 93.315],
  ["M9", 4.540, 99.315],
  ["M9", 10.540, 87.315],
  ["M9", 10.540, 93.315],
  ["M9", 10.540, 99.315],
  ["M9", 16.540, 87.315],
  ["M9", 16.540, 93.315],
  ["M9", 16.540, 99.315],
  ["M9", 46.540, 7.315],
  ["M9", 46.540, 13.315],
  ["M9", 46.540, 19.315],
  ["M9", 52.540, 7.315],
  ["M9", 52.540, 13.315],
  ["M9", 52.540, 19.315],
  ["M9", 58.540, 7.315],
  ["M9", 58.540, 13.315],
  ["M9", 58.540, 19.315],
  ["M9", 46.540, 47.315],
  ["M9", 46.540, 53.315],
  ["M9", 46.540, 59.315],
  ["M9", 52.540, 47.315],
  ["M9", 52.540, 53.315],
  ["M9", 52.540, 59.315],
  ["M9", 58.540, 47.315],
  ["M9", 58.540, 53.315],
  ["M9", 58.540, 59.315],
  ["M9", 46.540, 87.315],
  ["M9", 46.540, 93.315],
  ["M9", 46.540, 99.315],
  ["M9", 52.540, 87.315],
  ["M9", 52.540, 93.315],
  ["M9", 52.540, 99.315],
  ["M9", 58.540, 87.315],
  ["M9", 58.540, 93.315],
  ["M9", 58.540, 99.315],
  ["M9", 88.540, 7.315],
  ["M9", 88.540, 13.315],
  ["M9", 88.540, 19.315],
  ["M9", 94.540, 7.315],
  ["M9", 94.540, 13.315],
  ["M9", 94.540, 19.315],
  ["M9", 88.540, 47.315],
  ["M9", 88.540, 53.315],
  ["M9", 88.540, 59.315],
  ["M9", 94.540, 47.315],
  ["M9", 94.540, 53.315],
  ["M9", 94.540, 59.315],
  ["M9", 88.540, 87.315],
  ["M9", 88.540, 93.315],
  ["M9", 88.540, 99.315],
  ["M9", 94.540, 87.315],
  ["M9", 94.540, 93.315],
  ["M9", 94.540, 99.315],
  ["M9", 124.540, 7.315],
  ["M9", 124.540, 13.315],
  ["M9", 124.540, 19.315],
  ["M9", 130.540, 7.315],
  ["M9", 130.540, 13.315],
  ["M9", 130.540, 19.315],
  ["M9", 136.540, 7.315],
  ["M9", 136.540, 13.315],
  ["M9", 136.540, 19.315],
  ["M9", 124.540, 47.315],
  ["M9", 124.540, 53.315],
  ["M9", 124.540, 59.315],
  ["M9", 130.540, 47.315],
  ["M9", 130.540, 53.315],
  ["M9", 130.540, 59.315],
  ["M9", 136.540, 47.315],
  ["M9", 136.540, 53.315],
  ["M9", 136.540, 59.315],
  ["M9", 124.540, 87.315],
  ["M9", 124.540, 93.315],
  ["M9", 124.540, 99.315],
  ["M9", 130.540, 87.315],
  ["M9", 130.540, 93.315],
  ["M9", 130.540, 99.315],
  ["M9", 136.540, 87.315],
  ["M9", 136.540, 93.315],
  ["M9", 136.540, 99.315],
  ["M9", 166.540, 7.315],
  ["M9", 166.540, 13.315],
  ["M9", 166.540, 19.315],
  ["M9", 172.540, 7.315],
  ["M9", 172.540, 13.315],
  ["M9", 172.540, 19.315],
  ["M9", 178.540, 7.315],
  ["M9", 178.540, 13.315],
  ["M9", 178.540, 19.315],
  ["M9", 166.540, 47.315],
  ["M9", 166.540, 53.315],
  ["M9", 166.540, 59.315],
  ["M9", 172.540, 47.315],
  ["M9", 172.540, 53.315],
  ["M9", 172.540, 59.315],
  ["M9", 178.540, 47.315],
  ["M9", 178.540, 53.315],
  ["M9", 178.540, 59.315],
  ["M9", 166.540, 87.315],
  ["M9", 166.540, 93.315],
  ["M9", 166.540, 99.315],
  ["M9", 172.540, 87.315],
  ["M9", 172.540, 93.315],
  ["M9", 172.540, 99.315],
  ["M9", 178.540, 87.315],
  ["M9", 178.540, 93.315],
  ["M9", 178.540, 99.315],
  ["M9", 208.540, 7.315],
  ["M9", 208.540, 13.315],
  ["M9", 208.540, 19.315],
  ["M9", 214.540, 7.315],
  ["M9", 214.540, 13.315],
  ["M9", 214.540, 19.315],
  ["M9", 208.540, 47.315],
  ["M9", 208.540, 53.315],
  ["M9", 208.540, 59.315],
  ["M9", 214.540, 47.315],
  ["M9", 214.540, 53.315],
  ["M9", 214.540, 59.315],
  ["M9", 208.540, 87.315],
  ["M9", 208.540, 93.315],
  ["M9", 208.540, 99.315],
  ["M9", 214.540, 87.315],
  ["M9", 214.540, 93.315],
  ["M9", 214.540, 99.315],
  ["M9", 244.540, 7.315],
  ["M9", 244.540, 13.315],
  ["M9", 244.540, 19.315],
  ["M9", 250.540, 7.315],
  ["M9", 250.540, 13.315],
  ["M9", 250.540, 19.315],
  ["M9", 256.540, 7.315],
  ["M9", 256.540, 13.315],
  ["M9", 256.540, 19.315],
  ["M9", 244.540, 47.315],
  ["M9", 244.540, 53.315],
  ["M9", 244.540, 59.315],
  ["M9", 250.540, 47.315],
  ["M9", 250.540, 53.315],
  ["M9", 250.540, 59.315],
  ["M9", 256.540, 47.315],
  ["M9", 256.540, 53.315],
  ["M9", 256.540, 59.315],
  ["M9", 244.540, 87.315],
  ["M9", 244.540, 93.315],
  ["M9", 244.540, 99.315],
  ["M9", 250.540, 87.315],
  ["M9", 250.540, 93.315],
  ["M9", 250.540, 99.315],
  ["M9", 256.540, 87.315],
  ["M9", 256.540, 93.315],
  ["M9", 256.540, 99.315],
  ["M9", 286.540, 7.315],
  ["M9", 286.540, 13.315],
  ["M9", 286.540, 19.315],
  ["M9", 292.540, 7.315],
  ["M9", 292.540, 13.315],
  ["M9", 292.540, 19.315],
  ["M9", 298.540, 7.315],
  ["M9", 298.540, 13.315],
  ["M9", 298.540, 19.315],
  ["M9", 286.540, 47.315],
  ["M9", 286.540, 53.315],
  ["M9", 286.540, 59.315],
  ["M9", 292.540, 47.315],
  ["M9", 292.540, 53.315],
  ["M9", 292.540, 59.315],
  ["M9", 298.540, 47.315],
  ["M9", 298.540, 53.315],
  ["M9", 298.540, 59.315],
  ["M9", 286.540, 87.315],
  ["M9", 286.540, 93.315],
  ["M9", 286.540, 99.315],
  ["M9", 292.540, 87.315],
  ["M9", 292.540, 93.315],
  ["M9", 292.540, 99.315],
  ["M9", 298.540, 87.315],
  ["M9", 298.540, 93.315],
  ["M9", 298.540, 99.315],
  ["M9", 328.540, 7.315],
  ["M9", 328.540, 13.315],
  ["M9", 328.540, 19.315],
  ["M9", 334.540, 7.315],
  ["M9", 334.540, 13.315],
  ["M9", 334.540, 19.315],
  ["M9", 328.540, 47.315],
  ["M9", 328.540, 53.315],
  ["M9", 328.540, 59.315],
  ["M9", 334.540, 47.315],
  ["M9", 334.540, 53.315],
  ["M9", 334.540, 59.315],
  ["M9", 328.540, 87.315],
  ["M9", 328.540, 93.315],
  ["M9", 328.540, 99.315],
  ["M9", 334.540, 87.315],
  ["M9", 334.540, 93.315],
  ["M9", 334.540, 99.315],
  ["M9", 364.540, 7.315],
  ["M9", 364.540, 13.315],
  ["M9", 364.540, 19.315],
  ["M9", 370.540, 7.315],
  ["M9", 370.540, 13.315],
  ["M9", 370.540, 19.315],
  ["M9", 376.540, 7.315],
  ["M9", 376.540, 13.315],
  ["M9", 376.540, 19.315],
  ["M9", 364.540, 47.315],
  ["M9", 364.540, 53.315],
  ["M9", 364.540, 59.315],
  ["M9", 370.540, 47.315],
  ["M9", 370.540, 53.315],
  ["M9", 370.540, 59.315],
  ["M9", 376.540, 47.315],
  ["M9", 376.540, 53.315],
  ["M9", 376.540, 59.315],
  ["M9", 364.540, 87.315],
  ["M9", 364.540, 93.315],
  ["M9", 364.540, 99.315],
  ["M9", 370.540, 87.315],
  ["M9", 370.540, 93.315],
  ["M9", 370.540, 99.315],
  ["M9", 376.540, 87.315],
  ["M9", 376.540, 93.315],
  ["M9", 376.540, 99.315],
  ["M9", 406.540, 7.315],
  ["M9", 406.540, 13.315],
  ["M9", 406.540, 19.315],
  ["M9", 412.540, 7.315],
  ["M9", 412.540, 13.315],
  ["M9", 412.540, 19.315],
  ["M9", 418.540, 7.315],
  ["M9", 418.540, 13.315],
  ["M9", 418.540, 19.315],
  ["M9", 406.540, 47.315],
  ["M9", 406.540, 53.315],
  ["M9", 406.540, 59.315],
  ["M9", 412.540, 47.315],
  ["M9", 412.540, 53.315],
  ["M9", 412.540, 59.315],
  ["M9", 418.540, 47.315],
  ["M9", 418.540, 53.315],
  ["M9", 418.540, 59.315],
  ["M9", 406.540, 87.315],
  ["M9", 406.540, 93.315],
  ["M9", 406.540, 99.315],
  ["M9", 412.540, 87.315],
  ["M9", 412.540, 93.315],
  ["M9", 412.540, 99.315],
  ["M9", 418.540, 87.315],
  ["M9", 418.540, 93.315],
  ["M9", 418.540, 99.315],
  ["M9", 448.540, 7.315],
  ["M9", 448.540, 13.315],
  ["M9", 448.540, 19.315],
  ["M9", 454.540, 7.315],
  ["M9", 454.540, 13.315],
  ["M9", 454.540, 19.315],
  ["M9", 448.540, 47.315],
  ["M9", 448.540, 53.315],
  ["M9", 448.540, 59.315],
  ["M9", 454.540, 47.315],
  ["M9", 454.540, 53.315],
  ["M9", 454.540, 59.315],
  ["M9", 448.540, 87.315],
  ["M9", 448.540, 93.315],
  ["M9", 448.540, 99.315],
  ["M9", 454.540, 87.315],
  ["M9", 454.540, 93.315],
  ["M9", 454.540, 99.315],
  ["M9", 484.540, 7.315],
  ["M9", 484.540, 13.315],
  ["M9", 484.540, 19.315],
  ["M9", 490.540, 7.315],
  ["M9", 490.540, 13.315],
  ["M9", 490.540, 19.315],
  ["M9", 496.540, 7.315],
  ["M9", 496.540, 13.315],
  ["M9", 496.540, 19.315],
  ["M9", 484.540, 47.315],
  ["M9", 484.540, 53.315],
  ["M9", 484.540, 59.315],
  ["M9", 490.540, 47.315],
  ["M9", 490.540, 53.315],
  ["M9", 490.540, 59.315],
  ["M9", 496.540, 47.315],
  ["M9", 496.540, 53.315],
  ["M9", 496.540, 59.315],
  ["M9", 484.540, 87.315],
  ["M9", 484.540, 93.315],
  ["M9", 484.540, 99.315],
  ["M9", 490.540, 87.315],
  ["M9", 490.540, 93.315],
  ["M9", 490.540, 99.315],
  ["M9", 496.540, 87.315],
  ["M9", 496.540, 93.315],
  ["M9", 496.540, 99.315],
  ["M9", 526.540, 7.315],
  ["M9", 526.540, 13.315],
  ["M9", 526.540, 19.315],
  ["M9", 532.540, 7.315],
  ["M9", 532.540, 13.315],
  ["M9", 532.540, 19.315],
  ["M9", 538.540, 7.315],
  ["M9", 538.540, 13.315],
  ["M9", 538.540, 19.315],
  ["M9", 526.540, 47.315],
  ["M9", 526.540, 53.315],
  ["M9", 526.540, 59.315],
  ["M9", 532.540, 47.315],
  ["M9", 532.540, 53.315],
  ["M9", 532.540, 59.315],
  ["M9", 538.540, 47.315],
  ["M9", 538.540, 53.315],
  ["M9", 538.540, 59.315],
  ["M9", 526.540, 87.315],
  ["M9", 526.540, 93.315],
  ["M9", 526.540, 99.315],
  ["M9", 532.540, 87.315],
  ["M9", 532.540, 93.315],
  ["M9", 532.540, 99.315],
  ["M9", 538.540, 87.315],
  ["M9", 538.540, 93.315],
  ["M9", 538.540, 99.315],
  ["M9", 568.540, 7.315],
  ["M9", 568.540, 13.315],
  ["M9", 568.540, 19.315],
  ["M9", 574.540, 7.315],
  ["M9", 574.540, 13.315],
  ["M9", 574.540, 19.315],
  ["M9", 568.540, 47.315],
  ["M9", 568.540, 53.315],
  ["M9", 568.540, 59.315],
  ["M9", 574.540, 47.315],
  ["M9", 574.540, 53.315],
  ["M9", 574.540, 59.315],
  ["M9", 568.540, 87.315],
  ["M9", 568.540, 93.315],
  ["M9", 568.540, 99.315],
  ["M9", 574.540, 87.315],
  ["M9", 574.540, 93.315],
  ["M9", 574.540, 99.315],
  ["M9", 604.540, 7.315],
  ["M9", 604.540, 13.315],
  ["M9", 604.540, 19.315],
  ["M9", 610.540, 7.315],
  ["M9", 610.540, 13.315],
  ["M9", 610.540, 19.315],
  ["M9", 616.540, 7.315],
  ["M9", 616.540, 13.315],
  ["M9", 616.540, 19.315],
  ["M9", 604.540, 47.315],
  ["M9", 604.540, 53.315],
  ["M9", 604.540, 59.315],
  ["M9", 610.540, 47.315],
  ["M9", 610.540, 53.315],
  ["M9", 610.540, 59.315],
  ["M9", 616.540, 47.315],
  ["M9", 616.540, 53.315],
  ["M9", 616.540, 59.315],
  ["M9", 604.540, 87.315],
  ["M9", 604.540, 93.315],
  ["M9", 604.540, 99.315],
  ["M9", 610.540, 87.315],
  ["M9", 610.540, 93.315],
  ["M9", 610.540, 99.315],
  ["M9", 616.540, 87.315],
  ["M9", 616.540, 93.315],
  ["M9", 616.540, 99.315],
  ["M9", 646.540, 7.315],
  ["M9", 646.540, 13.315],
  ["M9", 646.540, 19.315],
  ["M9", 652.540, 7.315],
  ["M9", 652.540, 13.315],
  ["M9", 652.540, 19.315],
  ["M9", 658.540, 7.315],
  ["M9", 658.540, 13.315],
  ["M9", 658.540, 19.315],
  ["M9", 646.540, 47.315],
  ["M9", 646.540, 53.315],
  ["M9", 646.540, 59.315],
  ["M9", 652.540, 47.315],
  ["M9", 652.540, 53.315],
  ["M9", 652.540, 59.315],
  ["M9", 658.540, 47.315],
  ["M9", 658.540, 53.315],
  ["M9", 658.540, 59.315],
  ["M9", 646.540, 87.315],
  ["M9", 646.540, 93.315],
  ["M9", 646.540, 99.315],
  ["M9", 652.540, 87.315],
  ["M9", 652.540, 93.315],
  ["M9", 652.540, 99.315],
  ["M9", 658.540, 87.315],
  ["M9", 658.540, 93.315],
  ["M9", 658.540, 99.315],
  ["M9", 688.540, 7.315],
  ["M9", 688.540, 13.315],
  ["M9", 688.540, 19.315],
  ["M9", 694.540, 7.315],
  ["M9", 694.540, 13.315],
  ["M9", 694.540, 19.315],
  ["M9", 688.540, 47.315],
  ["M9", 688.540, 53.315],
  ["M9", 688.540, 59.315],
  ["M9", 694.540, 47.315],
  ["M9", 694.540, 53.315],
  ["M9", 694.540, 59.315],
  ["M9", 688.540, 87.315],
  ["M9", 688.540, 93.315],
  ["M9", 688.540, 99.315],
  ["M9", 694.540, 87.315],
  ["M9", 694.540, 93.315],
  ["M9", 694.540, 99.315],
  ["M9", 724.540, 7.315],
  ["M9", 724.540, 13.315],
  ["M9", 724.540, 19.315],
  ["M9", 730.540, 7.315],
  ["M9", 730.540, 13.315],
  ["M9", 730.540, 19.315],
  ["M9", 736.540, 7.315],
  ["M9", 736.540, 13.315],
  ["M9", 736.540, 19.315],
  ["M9", 724.540, 47.315],
  ["M9", 724.540, 53.315],
  ["M9", 724.540, 59.315],
  ["M9", 730.540, 47.315],
  ["M9", 730.540, 53.315],
  ["M9", 730.540, 59.315],
  ["M9", 736.540, 47.315],
  ["M9", 736.540, 53.315],
  ["M9", 736.540, 59.315],
  ["M9", 724.540, 87.315],
  ["M9", 724.540, 93.315],
  ["M9", 724.540, 99.315],
  ["M9", 730.540, 87.315],
  ["M9", 730.540, 93.315],
  ["M9", 730.540, 99.315],
  ["M9", 736.540, 87.315],
  ["M9", 736.540, 93.315],
  ["M9", 736.540, 99.315]
]
sources.VSS = [
  ["M9", 25.540, 27.315],
  ["M9", 25.540, 33.315],
  ["M9", 25.540, 39.315],
  ["M9", 31.540, 27.315],
  ["M9", 31.540, 33.315],
  ["M9", 31.540, 39.315],
  ["M9", 37.540, 27.315],
  ["M9", 37.540, 33.315],
  ["M9", 37.540, 39.315],
  ["M9", 25.540, 67.315],
  ["M9", 25.540, 73.315],
  ["M9", 25.540, 79.315],
  ["M9", 31.540, 67.315],
  ["M9", 31.540, 73.315],
  ["M9", 31.540, 79.315],
  ["M9", 37.540, 67.315],
  ["M9", 37.540, 73.315],
  ["M9", 37.540, 79.315],
  ["M9", 25.540, 107.315],
  ["M9", 25.540, 113.315],
  ["M9", 25.540, 119.315],
  ["M9", 31.540, 107.315],
  ["M9", 31.540, 113.315],
  ["M9", 31.540, 119.315],
  ["M9", 37.540, 107.315],
  ["M9", 37.540, 113.315],
  ["M9", 37.540, 119.315],
  ["M9", 67.540, 27.315],
  ["M9", 67.540, 33.315],
  ["M9", 67.540, 39.315],
  ["M9", 73.540, 27.315],
  ["M9", 73.540, 33.315],
  ["M9", 73.540, 39.315],
  ["M9", 79.540, 27.315],
  ["M9", 79.540, 33.315],
  ["M9", 79.540, 39.315],
  ["M9", 67.540, 67.315],
  ["M9", 67.540, 73.315],
  ["M9", 67.540, 79.315],
  ["M9", 73.540, 67.315],
  ["M9", 73.540, 73.315],
  ["M9", 73.540, 79.315],
  ["M9", 79.540, 67.315],
  ["M9", 79.540, 73.315],
  ["M9", 79.540, 79.315],
  ["M9", 67.540, 107.315],
  ["M9", 67.540, 113.315],
  ["M9", 67.540, 119.315],
  ["M9", 73.540, 107.315],
  ["M9", 73.540, 113.315],
  ["M9", 73.540, 119.315],
  ["M9", 79.540, 107.315],
  ["M9", 79.540, 113.315],
  ["M9", 79.540, 119.315],
  ["M9", 109.540, 27.315],
  ["M9", 109.540, 33.315],
  ["M9", 109.540, 39.315],
  ["M9", 115.540, 27.315],
  ["M9", 115.540, 33.315],
  ["M9", 115.540, 39.315],
  ["M9", 109.540, 67.315],
  ["M9", 109.540, 73.315],
  ["M9", 109.540, 79.315],
  ["M9", 115.540, 67.315],
  ["M9", 115.540, 73.315],
  ["M9", 115.540, 79.315],
  ["M9", 109.540, 107.315],
  ["M9", 109.540, 113.315],
  ["M9", 109.540, 119.315],
  ["M9", 115.540, 107.315],
  ["M9", 115.540, 113.315],
  ["M9", 115.540, 119.315],
  ["M9", 145.540, 27.315],
  ["M9", 145.540, 33.315],
  ["M9", 145.540, 39.315],
  ["M9", 151.540, 27.315],
  ["M9", 151.540, 33.315],
  ["M9", 151.540, 39.315],
  ["M9", 157.540, 27.315],
  ["M9", 157.540, 33.315],
  ["M9", 157.540, 39.315],
  ["M9", 145.540, 67.315],
  ["M9", 145.540, 73.315],
  ["M9", 145.540, 79.315],
  ["M9", 151.540, 67.315],
  ["M9", 151.540, 73.315],
  ["M9", 151.540, 79.315],
  ["M9", 157.540, 67.315],
  ["M9", 157.540, 73.315],
  ["M9", 157.540, 79.315],
  ["M9", 145.540, 107.315],
  ["M9", 145.540, 113.315],
  ["M9", 145.540, 119.315],
  ["M9", 151.540, 107.315],
  ["M9", 151.540, 113.315],
  ["M9", 151.540, 119.315],
  ["M9", 157.540, 107.315],
  ["M9", 157.540, 113.315],
  ["M9", 157.540, 119.315],
  ["M9", 187.540, 27.315],
  ["M9", 187.540, 33.315],
  ["M9", 187.540, 39.315],
  ["M9", 193.540, 27.315],
  ["M9", 193.540, 33.315],
  ["M9", 193.540, 39.315],
  ["M9", 199.540, 27.315],
  ["M9", 199.540, 33.315],
  ["M9", 199.540, 39.315],
  ["M9", 187.540, 67.315],
  ["M9", 187.540, 73.315],
  ["M9", 187.540, 79.315],
  ["M9", 193.540, 67.315],
  ["M9", 193.540, 73.315],
  ["M9", 193.540, 79.315],
  ["M9", 199.540, 67.315],
  ["M9", 199.540, 73.315],
  ["M9", 199.540, 79.315],
  ["M9", 187.540, 107.315],
  ["M9", 187.540, 113.315],
  ["M9", 187.540, 119.315],
  ["M9", 193.540, 107.315],
  ["M9", 193.540, 113.315],
  ["M9", 193.540, 119.315],
  ["M9", 199.540, 107.315],
  ["M9", 199.540, 113.315],
  ["M9", 199.540, 119.315],
  ["M9", 229.540, 27.315],
  ["M9", 229.540, 33.315],
  ["M9", 229.540, 39.315],
  ["M9", 235.540, 27.315],
  ["M9", 235.540, 33.315],
  ["M9", 235.540, 39.315],
  ["M9", 229.540, 67.315],
  ["M9", 229.540, 73.315],
  ["M9", 229.540, 79.315],
  ["M9", 235.540, 67.315],
  ["M9", 235.540, 73.315],
  ["M9", 235.540, 79.315],
  ["M9", 229.540, 107.315],
  ["M9", 229.540, 113.315],
  ["M9", 229.540, 119.315],
  ["M9", 235.540, 107.315],
  ["M9", 235.540, 113.315],
  ["M9", 235.540, 119.315],
  ["M9", 265.540, 27.315],
  ["M9", 265.540, 33.315],
  ["M9", 265.540, 39.315],
  ["M9", 271.540, 27.315],
  ["M9", 271.540, 33.315],
  ["M9", 271.540, 39.315],
  ["M9", 277.540, 27.315],
  ["M9", 277.540, 33.315],
  ["M9", 277.540, 39.315],
  ["M9", 265.540, 67.315],
  ["M9", 265.540, 73.315],
  ["M9", 265.540, 79.315],
  ["M9", 271.540, 67.315],
  ["M9", 271.540, 73.315],
  ["M9", 271.540, 79.315],
  ["M9", 277.540, 67.315],
  ["M9", 277.540, 73.315],
  ["M9", 277.540, 79.315],
  ["M9", 265.540, 107.315],
  ["M9", 265.540, 113.315],
  ["M9", 265.540, 119.315],
  ["M9", 271.540, 107.315],
  ["M9", 271.540, 113.315],
  ["M9", 271.540, 119.315],
  ["M9", 277.540, 107.315],
  ["M9", 277.540, 113.315],
  ["M9", 277.540, 119.315],
  ["M9", 307.540, 27.315],
  ["M9", 307.540, 33.315],
  ["M9", 307.540, 39.315],
  ["M9", 313.540, 27.315],
  ["M9", 313.540, 33.315],
  ["M9", 313.540, 39.315],
  ["M9", 319.540, 27.315],
  ["M9", 319.540, 33.315],
  ["M9", 319.540, 39.315],
  ["M9", 307.540, 67.315],
  ["M9", 307.540, 73.315],
  ["M9", 307.540, 79.315],
  ["M9", 313.540, 67.315],
  ["M9", 313.540, 73.315],
  ["M9", 313.540, 79.315],
  ["M9", 319.540, 67.315],
  ["M9", 319.540, 73.315],
  ["M9", 319.540, 79.315],
  ["M9", 307.540, 107.315],
  ["M9", 307.540, 113.315],
  ["M9", 307.540, 119.315],
  ["M9", 313.540, 107.315],
  ["M9", 313.540, 113.315],
  ["M9", 313.540, 119.315],
  ["M9", 319.540, 107.315],
  ["M9", 319.540, 113.315],
  ["M9", 319.540, 119.315],
  ["M9", 349.540, 27.315],
  ["M9", 349.540, 33.315],
  ["M9", 349.540, 39.315],
  ["M9", 355.540, 27.315],
  ["M9", 355.540, 33.315],
  ["M9", 355.540, 39.315],
  ["M9", 349.540, 67.315],
  ["M9", 349.540, 73.315],
  ["M9", 349.540, 79.315],
  ["M9", 355.540, 67.315],
  ["M9", 355.540, 73.315],
  ["M9", 355.540, 79.315],
  ["M9", 349.540, 107.315],
  ["M9", 349.540, 113.315],
  ["M9", 349.540, 119.315],
  ["M9", 355.540, 107.315],
  ["M9", 355.540, 113.315],
  ["M9", 355.540, 119.315],
  ["M9", 385.540, 27.315],
  ["M9", 385.540, 33.315],
  ["M9", 385.540, 39.315],
  ["M9", 391.540, 27.315],
  ["M9", 391.540, 33.315],
  ["M9", 391.540, 39.315],
  ["M9", 397.540, 27.315],
  ["M9", 397.540, 33.315],
  ["M9", 397.540, 39.315],
  ["M9", 385.540, 67.315],
  ["M9", 385.540, 73.315],
  ["M9", 385.540, 79.315],
  ["M9", 391.540, 67.315],
  ["M9", 391.540, 73.315],
  ["M9", 391.540, 79.315],
  ["M9", 397.540, 67.315],
  ["M9", 397.540, 73.315],
  ["M9", 397.540, 79.315],
  ["M9", 385.540, 107.315],
  ["M9", 385.540, 113.315],
  ["M9", 385.540, 119.315],
  ["M9", 391.540, 107.315],
  ["M9", 391.540, 113.315],
  ["M9", 391.540, 119.315],
  ["M9", 397.540, 107.315],
  ["M9", 397.540, 113.315],
  ["M9", 397.540, 119.315],
  ["M9", 427.540, 27.315],
  ["M9", 427.540, 33.315],
  ["M9", 427.540, 39.315],
  ["M9", 433.540, 27.315],
  ["M9", 433.540, 33.315],
  ["M9", 433.540, 39.315],
  ["M9", 439.540, 27.315],
  ["M9", 439.540, 33.315],
  ["M9", 439.540, 39.315],
  ["M9", 427.540, 67.315],
  ["M9", 427.540, 73.315],
  ["M9", 427.540, 79.315],
  ["M9", 433.540, 67.315],
  ["M9", 433.540, 73.315],
  ["M9", 433.540, 79.315],
  ["M9", 439.540, 67.315],
  ["M9", 439.540, 73.315],
  ["M9", 439.540, 79.315],
  ["M9", 427.540, 107.315],
  ["M9", 427.540, 113.315],
  ["M9", 427.540, 119.315],
  ["M9", 433.540, 107.315],
  ["M9", 433.540, 113.315],
  ["M9", 433.540, 119.315],
  ["M9", 439.540, 107.315],
  ["M9", 439.540, 113.315],
  ["M9", 439.540, 119.315],
  ["M9", 469.540, 27.315],
  ["M9", 469.540, 33.315],
  ["M9", 469.540, 39.315],
  ["M9", 475.540, 27.315],
  ["M9", 475.540, 33.315],
  ["M9", 475.540, 39.315],
  ["M9", 469.540, 67.315],
  ["M9", 469.540, 73.315],
  ["M9", 469.540, 79.315],
  ["M9", 475.540, 67.315],
  ["M9", 475.540, 73.315],
  ["M9", 475.540, 79.315],
  ["M9", 469.540, 107.315],
  ["M9", 469.540, 113.315],
  ["M9", 469.540, 119.315],
  ["M9", 475.540, 107.315],
  ["M9", 475.540, 113.315],
  ["M9", 475.540, 119.315],
  ["M9", 505.540, 27.315],
  ["M9", 505.540, 33.315],
  ["M9", 505.540, 39.315],
  ["M9", 511.540, 27.315],
  ["M9", 511.540, 33.315],
  ["M9", 511.540, 39.315],
  ["M9", 517.540, 27.315],
  ["M9", 517.540, 33.315],
  ["M9", 517.540, 39.315],
  ["M9", 505.540, 67.315],
  ["M9", 505.540, 73.315],
  ["M9", 505.540, 79.315],
  ["M9", 511.540, 67.315],
  ["M9", 511.540, 73.315],
  ["M9", 511.540, 79.315],
  ["M9", 517.540, 67.315],
  ["M9", 517.540, 73.315],
  ["M9", 517.540, 79.315],
  ["M9", 505.540, 107.315],
  ["M9", 505.540, 113.315],
  ["M9", 505.540, 119.315],
  ["M9", 511.540, 107.315],
  ["M9", 511.540, 113.315],
  ["M9", 511.540, 119.315],
  ["M9", 517.540, 107.315],
  ["M9", 517.540, 113.315],
  ["M9", 517.540, 119.315],
  ["M9", 547.540, 27.315],
  ["M9", 547.540, 33.315],
  ["M9", 547.540, 39.315],
  ["M9", 553.540, 27.315],
  ["M9", 553.540, 33.315],
  ["M9", 553.540, 39.315],
  ["M9", 559.540, 27.315],
  ["M9", 559.540, 33.315],
  ["M9", 559.540, 39.315],
  ["M9", 547.540, 67.315],
  ["M9", 547.540, 73.315],
  ["M9", 547.540, 79.315],
  ["M9", 553.540, 67.315],
  ["M9", 553.540, 73.315],
  ["M9", 553.540, 79.315],
  ["M9", 559.540, 67.315],
  ["M9", 559.540, 73.315],
  ["M9", 559.540, 79.315],
  ["M9", 547.540, 107.315],
  ["M9", 547.540, 113.315],
  ["M9", 547.540, 119.315],
  ["M9", 553.540, 107.315],
  ["M9", 553.540, 113.315],
  ["M9", 553.540, 119.315],
  ["M9", 559.540, 107.315],
  ["M9", 559.540, 113.315],
  ["M9", 559.540, 119.315],
  ["M9", 589.540, 27.315],
  ["M9", 589.540, 33.315],
  ["M9", 589.540, 39.315],
  ["M9", 595.540, 27.315],
  ["M9", 595.540, 33.315],
  ["M9", 595.540, 39.315],
  ["M9", 589.540, 67.315],
  ["M9", 589.540, 73.315],
  ["M9", 589.540, 79.315],
  ["M9", 595.540, 67.315],
  ["M9", 595.540, 73.315],
  ["M9", 595.540, 79.315],
  ["M9", 589.540, 107.315],
  ["M9", 589.540, 113.315],
  ["M9", 589.540, 119.315],
  ["M9", 595.540, 107.315],
  ["M9", 595.540, 113.315],
  ["M9", 595.540, 119.315],
  ["M9", 625.540, 27.315],
  ["M9", 625.540, 33.315],
  ["M9", 625.540, 39.315],
  ["M9", 631.540, 27.315],
  ["M9", 631.540, 33.315],
  ["M9", 631.540, 39.315],
  ["M9", 637.540, 27.315],
  ["M9", 637.540, 33.315],
  ["M9", 637.540, 39.315],
  ["M9", 625.540, 67.315],
  ["M9", 625.540, 73.315],
  ["M9", 625.540, 79.315],
  ["M9", 631.540, 67.315],
  ["M9", 631.540, 73.315],
  ["M9", 631.540, 79.315],
  ["M9", 637.540, 67.315],
  ["M9", 637.540, 73.315],
  ["M9", 637.540, 79.315],
  ["M9", 625.540, 107.315],
  ["M9", 625.540, 113.315],
  ["M9", 625.540, 119.315],
  ["M9", 631.540, 107.315],
  ["M9", 631.540, 113.315],
  ["M9", 631.540, 119.315],
  ["M9", 637.540, 107.315],
  ["M9", 637.540, 113.315],
  ["M9", 637.540, 119.315],
  ["M9", 667.540, 27.315],
  ["M9", 667.540, 33.315],
  ["M9", 667.540, 39.315],
  ["M9", 673.540, 27.315],
  ["M9", 673.540, 33.315],
  ["M9", 673.540, 39.315],
  ["M9", 679.540, 27.315],
  ["M9", 679.540, 33.315],
  ["M9", 679.540, 39.315],
  ["M9", 667.540, 67.315],
  ["M9", 667.540, 73.315],
  ["M9", 667.540, 79.315],
  ["M9", 673.540, 67.315],
  ["M9", 673.540, 73.315],
  ["M9", 673.540, 79.315],
  ["M9", 679.540, 67.315],
  ["M9", 679.540, 73.315],
  ["M9", 679.540, 79.315],
  ["M9", 667.540, 107.315],
  ["M9", 667.540, 113.315],
  ["M9", 667.540, 119.315],
  ["M9", 673.540, 107.315],
  ["M9", 673.540, 113.315],
  ["M9", 673.540, 119.315],
  ["M9", 679.540, 107.315],
  ["M9", 679.540, 113.315],
  ["M9", 679.540, 119.315],
  ["M9", 709.540, 27.315],
  ["M9", 709.540, 33.315],
  ["M9", 709.540, 39.315],
  ["M9", 715.540, 27.315],
  ["M9", 715.540, 33.315],
  ["M9", 715.540, 39.315],
  ["M9", 709.540, 67.315],
  ["M9", 709.540, 73.315],
  ["M9", 709.540, 79.315],
  ["M9", 715.540, 67.315],
  ["M9", 715.540, 73.315],
  ["M9", 715.540, 79.315],
  ["M9", 709.540, 107.315],
  ["M9", 709.540, 113.315],
  ["M9", 709.540, 119.315],
  ["M9", 715.540, 107.315],
  ["M9", 715.540, 113.315],
  ["M9", 715.540, 119.315]
]
