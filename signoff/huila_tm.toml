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
# they take 20% of the period there, as does test_mode. Clocks and resets have no budget,
# only the pins' driver.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.235]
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
  ["M9", 4.540, 17.315],
  ["M9", 4.540, 23.315],
  ["M9", 4.540, 29.315],
  ["M9", 10.540, 17.315],
  ["M9", 10.540, 23.315],
  ["M9", 10.540, 29.315],
  ["M9", 16.540, 17.315],
  ["M9", 16.540, 23.315],
  ["M9", 16.540, 29.315],
  ["M9", 4.540, 57.315],
  ["M9", 4.540, 63.315],
  ["M9", 4.540, 69.315],
  ["M9", 10.540, 57.315],
  ["M9", 10.540, 63.315],
  ["M9", 10.540, 69.315],
  ["M9", 16.540, 57.315],
  ["M9", 16.540, 63.315],
  ["M9", 16.540, 69.315],
  ["M9", 4.540, 97.315],
  ["M9", 4.540, 103.315],
  ["M9", 4.540, 109.315],
  ["M9", 10.540, 97.315],
  ["M9", 10.540, 103.315],
  ["M9", 10.540, 109.315],
  ["M9", 16.540, 97.315],
  ["M9", 16.540, 103.315],
  ["M9", 16.540, 109.315],
  ["M9", 46.540, 17.315],
  ["M9", 46.540, 23.315],
  ["M9", 46.540, 29.315],
  ["M9", 52.540, 17.315],
  ["M9", 52.540, 23.315],
  ["M9", 52.540, 29.315],
  ["M9", 58.540, 17.315],
  ["M9", 58.540, 23.315],
  ["M9", 58.540, 29.315],
  ["M9", 46.540, 57.315],
  ["M9", 46.540, 63.315],
  ["M9", 46.540, 69.315],
  ["M9", 52.540, 57.315],
  ["M9", 52.540, 63.315],
  ["M9", 52.540, 69.315],
  ["M9", 58.540, 57.315],
  ["M9", 58.540, 63.315],
  ["M9", 58.540, 69.315],
  ["M9", 46.540, 97.315],
  ["M9", 46.540, 103.315],
  ["M9", 46.540, 109.315],
  ["M9", 52.540, 97.315],
  ["M9", 52.540, 103.315],
  ["M9", 52.540, 109.315],
  ["M9", 58.540, 97.315],
  ["M9", 58.540, 103.315],
  ["M9", 58.540, 109.315],
  ["M9", 88.540, 17.315],
  ["M9", 88.540, 23.315],
  ["M9", 88.540, 29.315],
  ["M9", 94.540, 17.315],
  ["M9", 94.540, 23.315],
  ["M9", 94.540, 29.315],
  ["M9", 88.540, 57.315],
  ["M9", 88.540, 63.315],
  ["M9", 88.540, 69.315],
  ["M9", 94.540, 57.315],
  ["M9", 94.540, 63.315],
  ["M9", 94.540, 69.315],
  ["M9", 88.540, 97.315],
  ["M9", 88.540, 103.315],
  ["M9", 88.540, 109.315],
  ["M9", 94.540, 97.315],
  ["M9", 94.540, 103.315],
  ["M9", 94.540, 109.315],
  ["M9", 124.540, 17.315],
  ["M9", 124.540, 23.315],
  ["M9", 124.540, 29.315],
  ["M9", 130.540, 17.315],
  ["M9", 130.540, 23.315],
  ["M9", 130.540, 29.315],
  ["M9", 136.540, 17.315],
  ["M9", 136.540, 23.315],
  ["M9", 136.540, 29.315],
  ["M9", 124.540, 57.315],
  ["M9", 124.540, 63.315],
  ["M9", 124.540, 69.315],
  ["M9", 130.540, 57.315],
  ["M9", 130.540, 63.315],
  ["M9", 130.540, 69.315],
  ["M9", 136.540, 57.315],
  ["M9", 136.540, 63.315],
  ["M9", 136.540, 69.315],
  ["M9", 124.540, 97.315],
  ["M9", 124.540, 103.315],
  ["M9", 124.540, 109.315],
  ["M9", 130.540, 97.315],
  ["M9", 130.540, 103.315],
  ["M9", 130.540, 109.315],
  ["M9", 136.540, 97.315],
  ["M9", 136.540, 103.315],
  ["M9", 136.540, 109.315],
  ["M9", 166.540, 17.315],
  ["M9", 166.540, 23.315],
  ["M9", 166.540, 29.315],
  ["M9", 172.540, 17.315],
  ["M9", 172.540, 23.315],
  ["M9", 172.540, 29.315],
  ["M9", 178.540, 17.315],
  ["M9", 178.540, 23.315],
  ["M9", 178.540, 29.315],
  ["M9", 166.540, 57.315],
  ["M9", 166.540, 63.315],
  ["M9", 166.540, 69.315],
  ["M9", 172.540, 57.315],
  ["M9", 172.540, 63.315],
  ["M9", 172.540, 69.315],
  ["M9", 178.540, 57.315],
  ["M9", 178.540, 63.315],
  ["M9", 178.540, 69.315],
  ["M9", 166.540, 97.315],
  ["M9", 166.540, 103.315],
  ["M9", 166.540, 109.315],
  ["M9", 172.540, 97.315],
  ["M9", 172.540, 103.315],
  ["M9", 172.540, 109.315],
  ["M9", 178.540, 97.315],
  ["M9", 178.540, 103.315],
  ["M9", 178.540, 109.315],
  ["M9", 208.540, 17.315],
  ["M9", 208.540, 23.315],
  ["M9", 208.540, 29.315],
  ["M9", 214.540, 17.315],
  ["M9", 214.540, 23.315],
  ["M9", 214.540, 29.315],
  ["M9", 208.540, 57.315],
  ["M9", 208.540, 63.315],
  ["M9", 208.540, 69.315],
  ["M9", 214.540, 57.315],
  ["M9", 214.540, 63.315],
  ["M9", 214.540, 69.315],
  ["M9", 208.540, 97.315],
  ["M9", 208.540, 103.315],
  ["M9", 208.540, 109.315],
  ["M9", 214.540, 97.315],
  ["M9", 214.540, 103.315],
  ["M9", 214.540, 109.315],
  ["M9", 244.540, 17.315],
  ["M9", 244.540, 23.315],
  ["M9", 244.540, 29.315],
  ["M9", 250.540, 17.315],
  ["M9", 250.540, 23.315],
  ["M9", 250.540, 29.315],
  ["M9", 256.540, 17.315],
  ["M9", 256.540, 23.315],
  ["M9", 256.540, 29.315],
  ["M9", 244.540, 57.315],
  ["M9", 244.540, 63.315],
  ["M9", 244.540, 69.315],
  ["M9", 250.540, 57.315],
  ["M9", 250.540, 63.315],
  ["M9", 250.540, 69.315],
  ["M9", 256.540, 57.315],
  ["M9", 256.540, 63.315],
  ["M9", 256.540, 69.315],
  ["M9", 244.540, 97.315],
  ["M9", 244.540, 103.315],
  ["M9", 244.540, 109.315],
  ["M9", 250.540, 97.315],
  ["M9", 250.540, 103.315],
  ["M9", 250.540, 109.315],
  ["M9", 256.540, 97.315],
  ["M9", 256.540, 103.315],
  ["M9", 256.540, 109.315],
  ["M9", 286.540, 17.315],
  ["M9", 286.540, 23.315],
  ["M9", 286.540, 29.315],
  ["M9", 292.540, 17.315],
  ["M9", 292.540, 23.315],
  ["M9", 292.540, 29.315],
  ["M9", 298.540, 17.315],
  ["M9", 298.540, 23.315],
  ["M9", 298.540, 29.315],
  ["M9", 286.540, 57.315],
  ["M9", 286.540, 63.315],
  ["M9", 286.540, 69.315],
  ["M9", 292.540, 57.315],
  ["M9", 292.540, 63.315],
  ["M9", 292.540, 69.315],
  ["M9", 298.540, 57.315],
  ["M9", 298.540, 63.315],
  ["M9", 298.540, 69.315],
  ["M9", 286.540, 97.315],
  ["M9", 286.540, 103.315],
  ["M9", 286.540, 109.315],
  ["M9", 292.540, 97.315],
  ["M9", 292.540, 103.315],
  ["M9", 292.540, 109.315],
  ["M9", 298.540, 97.315],
  ["M9", 298.540, 103.315],
  ["M9", 298.540, 109.315],
  ["M9", 328.540, 17.315],
  ["M9", 328.540, 23.315],
  ["M9", 328.540, 29.315],
  ["M9", 334.540, 17.315],
  ["M9", 334.540, 23.315],
  ["M9", 334.540, 29.315],
  ["M9", 328.540, 57.315],
  ["M9", 328.540, 63.315],
  ["M9", 328.540, 69.315],
  ["M9", 334.540, 57.315],
  ["M9", 334.540, 63.315],
  ["M9", 334.540, 69.315],
  ["M9", 328.540, 97.315],
  ["M9", 328.540, 103.315],
  ["M9", 328.540, 109.315],
  ["M9", 334.540, 97.315],
  ["M9", 334.540, 103.315],
  ["M9", 334.540, 109.315],
  ["M9", 364.540, 17.315],
  ["M9", 364.540, 23.315],
  ["M9", 364.540, 29.315],
  ["M9", 370.540, 17.315],
  ["M9", 370.540, 23.315],
  ["M9", 370.540, 29.315],
  ["M9", 376.540, 17.315],
  ["M9", 376.540, 23.315],
  ["M9", 376.540, 29.315],
  ["M9", 364.540, 57.315],
  ["M9", 364.540, 63.315],
  ["M9", 364.540, 69.315],
  ["M9", 370.540, 57.315],
  ["M9", 370.540, 63.315],
  ["M9", 370.540, 69.315],
  ["M9", 376.540, 57.315],
  ["M9", 376.540, 63.315],
  ["M9", 376.540, 69.315],
  ["M9", 364.540, 97.315],
  ["M9", 364.540, 103.315],
  ["M9", 364.540, 109.315],
  ["M9", 370.540, 97.315],
  ["M9", 370.540, 103.315],
  ["M9", 370.540, 109.315],
  ["M9", 376.540, 97.315],
  ["M9", 376.540, 103.315],
  ["M9", 376.540, 109.315],
  ["M9", 406.540, 17.315],
  ["M9", 406.540, 23.315],
  ["M9", 406.540, 29.315],
  ["M9", 412.540, 17.315],
  ["M9", 412.540, 23.315],
  ["M9", 412.540, 29.315],
  ["M9", 418.540, 17.315],
  ["M9", 418.540, 23.315],
  ["M9", 418.540, 29.315],
  ["M9", 406.540, 57.315],
  ["M9", 406.540, 63.315],
  ["M9", 406.540, 69.315],
  ["M9", 412.540, 57.315],
  ["M9", 412.540, 63.315],
  ["M9", 412.540, 69.315],
  ["M9", 418.540, 57.315],
  ["M9", 418.540, 63.315],
  ["M9", 418.540, 69.315],
  ["M9", 406.540, 97.315],
  ["M9", 406.540, 103.315],
  ["M9", 406.540, 109.315],
  ["M9", 412.540, 97.315],
  ["M9", 412.540, 103.315],
  ["M9", 412.540, 109.315],
  ["M9", 418.540, 97.315],
  ["M9", 418.540, 103.315],
  ["M9", 418.540, 109.315],
  ["M9", 448.540, 17.315],
  ["M9", 448.540, 23.315],
  ["M9", 448.540, 29.315],
  ["M9", 454.540, 17.315],
  ["M9", 454.540, 23.315],
  ["M9", 454.540, 29.315],
  ["M9", 448.540, 57.315],
  ["M9", 448.540, 63.315],
  ["M9", 448.540, 69.315],
  ["M9", 454.540, 57.315],
  ["M9", 454.540, 63.315],
  ["M9", 454.540, 69.315],
  ["M9", 448.540, 97.315],
  ["M9", 448.540, 103.315],
  ["M9", 448.540, 109.315],
  ["M9", 454.540, 97.315],
  ["M9", 454.540, 103.315],
  ["M9", 454.540, 109.315],
  ["M9", 484.540, 17.315],
  ["M9", 484.540, 23.315],
  ["M9", 484.540, 29.315],
  ["M9", 490.540, 17.315],
  ["M9", 490.540, 23.315],
  ["M9", 490.540, 29.315],
  ["M9", 496.540, 17.315],
  ["M9", 496.540, 23.315],
  ["M9", 496.540, 29.315],
  ["M9", 484.540, 57.315],
  ["M9", 484.540, 63.315],
  ["M9", 484.540, 69.315],
  ["M9", 490.540, 57.315],
  ["M9", 490.540, 63.315],
  ["M9", 490.540, 69.315],
  ["M9", 496.540, 57.315],
  ["M9", 496.540, 63.315],
  ["M9", 496.540, 69.315],
  ["M9", 484.540, 97.315],
  ["M9", 484.540, 103.315],
  ["M9", 484.540, 109.315],
  ["M9", 490.540, 97.315],
  ["M9", 490.540, 103.315],
  ["M9", 490.540, 109.315],
  ["M9", 496.540, 97.315],
  ["M9", 496.540, 103.315],
  ["M9", 496.540, 109.315],
  ["M9", 526.540, 17.315],
  ["M9", 526.540, 23.315],
  ["M9", 526.540, 29.315],
  ["M9", 532.540, 17.315],
  ["M9", 532.540, 23.315],
  ["M9", 532.540, 29.315],
  ["M9", 538.540, 17.315],
  ["M9", 538.540, 23.315],
  ["M9", 538.540, 29.315],
  ["M9", 526.540, 57.315],
  ["M9", 526.540, 63.315],
  ["M9", 526.540, 69.315],
  ["M9", 532.540, 57.315],
  ["M9", 532.540, 63.315],
  ["M9", 532.540, 69.315],
  ["M9", 538.540, 57.315],
  ["M9", 538.540, 63.315],
  ["M9", 538.540, 69.315],
  ["M9", 526.540, 97.315],
  ["M9", 526.540, 103.315],
  ["M9", 526.540, 109.315],
  ["M9", 532.540, 97.315],
  ["M9", 532.540, 103.315],
  ["M9", 532.540, 109.315],
  ["M9", 538.540, 97.315],
  ["M9", 538.540, 103.315],
  ["M9", 538.540, 109.315],
  ["M9", 568.540, 17.315],
  ["M9", 568.540, 23.315],
  ["M9", 568.540, 29.315],
  ["M9", 574.540, 17.315],
  ["M9", 574.540, 23.315],
  ["M9", 574.540, 29.315],
  ["M9", 568.540, 57.315],
  ["M9", 568.540, 63.315],
  ["M9", 568.540, 69.315],
  ["M9", 574.540, 57.315],
  ["M9", 574.540, 63.315],
  ["M9", 574.540, 69.315],
  ["M9", 568.540, 97.315],
  ["M9", 568.540, 103.315],
  ["M9", 568.540, 109.315],
  ["M9", 574.540, 97.315],
  ["M9", 574.540, 103.315],
  ["M9", 574.540, 109.315],
  ["M9", 604.540, 17.315],
  ["M9", 604.540, 23.315],
  ["M9", 604.540, 29.315],
  ["M9", 610.540, 17.315],
  ["M9", 610.540, 23.315],
  ["M9", 610.540, 29.315],
  ["M9", 616.540, 17.315],
  ["M9", 616.540, 23.315],
  ["M9", 616.540, 29.315],
  ["M9", 604.540, 57.315],
  ["M9", 604.540, 63.315],
  ["M9", 604.540, 69.315],
  ["M9", 610.540, 57.315],
  ["M9", 610.540, 63.315],
  ["M9", 610.540, 69.315],
  ["M9", 616.540, 57.315],
  ["M9", 616.540, 63.315],
  ["M9", 616.540, 69.315],
  ["M9", 604.540, 97.315],
  ["M9", 604.540, 103.315],
  ["M9", 604.540, 109.315],
  ["M9", 610.540, 97.315],
  ["M9", 610.540, 103.315],
  ["M9", 610.540, 109.315],
  ["M9", 616.540, 97.315],
  ["M9", 616.540, 103.315],
  ["M9", 616.540, 109.315],
  ["M9", 646.540, 17.315],
  ["M9", 646.540, 23.315],
  ["M9", 646.540, 29.315],
  ["M9", 652.540, 17.315],
  ["M9", 652.540, 23.315],
  ["M9", 652.540, 29.315],
  ["M9", 658.540, 17.315],
  ["M9", 658.540, 23.315],
  ["M9", 658.540, 29.315],
  ["M9", 646.540, 57.315],
  ["M9", 646.540, 63.315],
  ["M9", 646.540, 69.315],
  ["M9", 652.540, 57.315],
  ["M9", 652.540, 63.315],
  ["M9", 652.540, 69.315],
  ["M9", 658.540, 57.315],
  ["M9", 658.540, 63.315],
  ["M9", 658.540, 69.315],
  ["M9", 646.540, 97.315],
  ["M9", 646.540, 103.315],
  ["M9", 646.540, 109.315],
  ["M9", 652.540, 97.315],
  ["M9", 652.540, 103.315],
  ["M9", 652.540, 109.315],
  ["M9", 658.540, 97.315],
  ["M9", 658.540, 103.315],
  ["M9", 658.540, 109.315],
  ["M9", 688.540, 17.315],
  ["M9", 688.540, 23.315],
  ["M9", 688.540, 29.315],
  ["M9", 694.540, 17.315],
  ["M9", 694.540, 23.315],
  ["M9", 694.540, 29.315],
  ["M9", 688.540, 57.315],
  ["M9", 688.540, 63.315],
  ["M9", 688.540, 69.315],
  ["M9", 694.540, 57.315],
  ["M9", 694.540, 63.315],
  ["M9", 694.540, 69.315],
  ["M9", 688.540, 97.315],
  ["M9", 688.540, 103.315],
  ["M9", 688.540, 109.315],
  ["M9", 694.540, 97.315],
  ["M9", 694.540, 103.315],
  ["M9", 694.540, 109.315],
  ["M9", 724.540, 17.315],
  ["M9", 724.540, 23.315],
  ["M9", 724.540, 29.315],
  ["M9", 730.540, 17.315],
  ["M9", 730.540, 23.315],
  ["M9", 730.540, 29.315],
  ["M9", 736.540, 17.315],
  ["M9", 736.540, 23.315],
  ["M9", 736.540, 29.315],
  ["M9", 724.540, 57.315],
  ["M9", 724.540, 63.315],
  ["M9", 724.540, 69.315],
  ["M9", 730.540, 57.315],
  ["M9", 730.540, 63.315],
  ["M9", 730.540, 69.315],
  ["M9", 736.540, 57.315],
  ["M9", 736.540, 63.315],
  ["M9", 736.540, 69.315],
  ["M9", 724.540, 97.315],
  ["M9", 724.540, 103.315],
  ["M9", 724.540, 109.315],
  ["M9", 730.540, 97.315],
  ["M9", 730.540, 103.315],
  ["M9", 730.540, 109.315],
  ["M9", 736.540, 97.315],
  ["M9", 736.540, 103.315],
  ["M9", 736.540, 109.315]
]
sources.VSS = [
  ["M9", 25.540, 37.315],
  ["M9", 25.540, 43.315],
  ["M9", 25.540, 49.315],
  ["M9", 31.540, 37.315],
  ["M9", 31.540, 43.315],
  ["M9", 31.540, 49.315],
  ["M9", 37.540, 37.315],
  ["M9", 37.540, 43.315],
  ["M9", 37.540, 49.315],
  ["M9", 25.540, 77.315],
  ["M9", 25.540, 83.315],
  ["M9", 25.540, 89.315],
  ["M9", 31.540, 77.315],
  ["M9", 31.540, 83.315],
  ["M9", 31.540, 89.315],
  ["M9", 37.540, 77.315],
  ["M9", 37.540, 83.315],
  ["M9", 37.540, 89.315],
  ["M9", 67.540, 37.315],
  ["M9", 67.540, 43.315],
  ["M9", 67.540, 49.315],
  ["M9", 73.540, 37.315],
  ["M9", 73.540, 43.315],
  ["M9", 73.540, 49.315],
  ["M9", 79.540, 37.315],
  ["M9", 79.540, 43.315],
  ["M9", 79.540, 49.315],
  ["M9", 67.540, 77.315],
  ["M9", 67.540, 83.315],
  ["M9", 67.540, 89.315],
  ["M9", 73.540, 77.315],
  ["M9", 73.540, 83.315],
  ["M9", 73.540, 89.315],
  ["M9", 79.540, 77.315],
  ["M9", 79.540, 83.315],
  ["M9", 79.540, 89.315],
  ["M9", 109.540, 37.315],
  ["M9", 109.540, 43.315],
  ["M9", 109.540, 49.315],
  ["M9", 115.540, 37.315],
  ["M9", 115.540, 43.315],
  ["M9", 115.540, 49.315],
  ["M9", 109.540, 77.315],
  ["M9", 109.540, 83.315],
  ["M9", 109.540, 89.315],
  ["M9", 115.540, 77.315],
  ["M9", 115.540, 83.315],
  ["M9", 115.540, 89.315],
  ["M9", 145.540, 37.315],
  ["M9", 145.540, 43.315],
  ["M9", 145.540, 49.315],
  ["M9", 151.540, 37.315],
  ["M9", 151.540, 43.315],
  ["M9", 151.540, 49.315],
  ["M9", 157.540, 37.315],
  ["M9", 157.540, 43.315],
  ["M9", 157.540, 49.315],
  ["M9", 145.540, 77.315],
  ["M9", 145.540, 83.315],
  ["M9", 145.540, 89.315],
  ["M9", 151.540, 77.315],
  ["M9", 151.540, 83.315],
  ["M9", 151.540, 89.315],
  ["M9", 157.540, 77.315],
  ["M9", 157.540, 83.315],
  ["M9", 157.540, 89.315],
  ["M9", 187.540, 37.315],
  ["M9", 187.540, 43.315],
  ["M9", 187.540, 49.315],
  ["M9", 193.540, 37.315],
  ["M9", 193.540, 43.315],
  ["M9", 193.540, 49.315],
  ["M9", 199.540, 37.315],
  ["M9", 199.540, 43.315],
  ["M9", 199.540, 49.315],
  ["M9", 187.540, 77.315],
  ["M9", 187.540, 83.315],
  ["M9", 187.540, 89.315],
  ["M9", 193.540, 77.315],
  ["M9", 193.540, 83.315],
  ["M9", 193.540, 89.315],
  ["M9", 199.540, 77.315],
  ["M9", 199.540, 83.315],
  ["M9", 199.540, 89.315],
  ["M9", 229.540, 37.315],
  ["M9", 229.540, 43.315],
  ["M9", 229.540, 49.315],
  ["M9", 235.540, 37.315],
  ["M9", 235.540, 43.315],
  ["M9", 235.540, 49.315],
  ["M9", 229.540, 77.315],
  ["M9", 229.540, 83.315],
  ["M9", 229.540, 89.315],
  ["M9", 235.540, 77.315],
  ["M9", 235.540, 83.315],
  ["M9", 235.540, 89.315],
  ["M9", 265.540, 37.315],
  ["M9", 265.540, 43.315],
  ["M9", 265.540, 49.315],
  ["M9", 271.540, 37.315],
  ["M9", 271.540, 43.315],
  ["M9", 271.540, 49.315],
  ["M9", 277.540, 37.315],
  ["M9", 277.540, 43.315],
  ["M9", 277.540, 49.315],
  ["M9", 265.540, 77.315],
  ["M9", 265.540, 83.315],
  ["M9", 265.540, 89.315],
  ["M9", 271.540, 77.315],
  ["M9", 271.540, 83.315],
  ["M9", 271.540, 89.315],
  ["M9", 277.540, 77.315],
  ["M9", 277.540, 83.315],
  ["M9", 277.540, 89.315],
  ["M9", 307.540, 37.315],
  ["M9", 307.540, 43.315],
  ["M9", 307.540, 49.315],
  ["M9", 313.540, 37.315],
  ["M9", 313.540, 43.315],
  ["M9", 313.540, 49.315],
  ["M9", 319.540, 37.315],
  ["M9", 319.540, 43.315],
  ["M9", 319.540, 49.315],
  ["M9", 307.540, 77.315],
  ["M9", 307.540, 83.315],
  ["M9", 307.540, 89.315],
  ["M9", 313.540, 77.315],
  ["M9", 313.540, 83.315],
  ["M9", 313.540, 89.315],
  ["M9", 319.540, 77.315],
  ["M9", 319.540, 83.315],
  ["M9", 319.540, 89.315],
  ["M9", 349.540, 37.315],
  ["M9", 349.540, 43.315],
  ["M9", 349.540, 49.315],
  ["M9", 355.540, 37.315],
  ["M9", 355.540, 43.315],
  ["M9", 355.540, 49.315],
  ["M9", 349.540, 77.315],
  ["M9", 349.540, 83.315],
  ["M9", 349.540, 89.315],
  ["M9", 355.540, 77.315],
  ["M9", 355.540, 83.315],
  ["M9", 355.540, 89.315],
  ["M9", 385.540, 37.315],
  ["M9", 385.540, 43.315],
  ["M9", 385.540, 49.315],
  ["M9", 391.540, 37.315],
  ["M9", 391.540, 43.315],
  ["M9", 391.540, 49.315],
  ["M9", 397.540, 37.315],
  ["M9", 397.540, 43.315],
  ["M9", 397.540, 49.315],
  ["M9", 385.540, 77.315],
  ["M9", 385.540, 83.315],
  ["M9", 385.540, 89.315],
  ["M9", 391.540, 77.315],
  ["M9", 391.540, 83.315],
  ["M9", 391.540, 89.315],
  ["M9", 397.540, 77.315],
  ["M9", 397.540, 83.315],
  ["M9", 397.540, 89.315],
  ["M9", 427.540, 37.315],
  ["M9", 427.540, 43.315],
  ["M9", 427.540, 49.315],
  ["M9", 433.540, 37.315],
  ["M9", 433.540, 43.315],
  ["M9", 433.540, 49.315],
  ["M9", 439.540, 37.315],
  ["M9", 439.540, 43.315],
  ["M9", 439.540, 49.315],
  ["M9", 427.540, 77.315],
  ["M9", 427.540, 83.315],
  ["M9", 427.540, 89.315],
  ["M9", 433.540, 77.315],
  ["M9", 433.540, 83.315],
  ["M9", 433.540, 89.315],
  ["M9", 439.540, 77.315],
  ["M9", 439.540, 83.315],
  ["M9", 439.540, 89.315],
  ["M9", 469.540, 37.315],
  ["M9", 469.540, 43.315],
  ["M9", 469.540, 49.315],
  ["M9", 475.540, 37.315],
  ["M9", 475.540, 43.315],
  ["M9", 475.540, 49.315],
  ["M9", 469.540, 77.315],
  ["M9", 469.540, 83.315],
  ["M9", 469.540, 89.315],
  ["M9", 475.540, 77.315],
  ["M9", 475.540, 83.315],
  ["M9", 475.540, 89.315],
  ["M9", 505.540, 37.315],
  ["M9", 505.540, 43.315],
  ["M9", 505.540, 49.315],
  ["M9", 511.540, 37.315],
  ["M9", 511.540, 43.315],
  ["M9", 511.540, 49.315],
  ["M9", 517.540, 37.315],
  ["M9", 517.540, 43.315],
  ["M9", 517.540, 49.315],
  ["M9", 505.540, 77.315],
  ["M9", 505.540, 83.315],
  ["M9", 505.540, 89.315],
  ["M9", 511.540, 77.315],
  ["M9", 511.540, 83.315],
  ["M9", 511.540, 89.315],
  ["M9", 517.540, 77.315],
  ["M9", 517.540, 83.315],
  ["M9", 517.540, 89.315],
  ["M9", 547.540, 37.315],
  ["M9", 547.540, 43.315],
  ["M9", 547.540, 49.315],
  ["M9", 553.540, 37.315],
  ["M9", 553.540, 43.315],
  ["M9", 553.540, 49.315],
  ["M9", 559.540, 37.315],
  ["M9", 559.540, 43.315],
  ["M9", 559.540, 49.315],
  ["M9", 547.540, 77.315],
  ["M9", 547.540, 83.315],
  ["M9", 547.540, 89.315],
  ["M9", 553.540, 77.315],
  ["M9", 553.540, 83.315],
  ["M9", 553.540, 89.315],
  ["M9", 559.540, 77.315],
  ["M9", 559.540, 83.315],
  ["M9", 559.540, 89.315],
  ["M9", 589.540, 37.315],
  ["M9", 589.540, 43.315],
  ["M9", 589.540, 49.315],
  ["M9", 595.540, 37.315],
  ["M9", 595.540, 43.315],
  ["M9", 595.540, 49.315],
  ["M9", 589.540, 77.315],
  ["M9", 589.540, 83.315],
  ["M9", 589.540, 89.315],
  ["M9", 595.540, 77.315],
  ["M9", 595.540, 83.315],
  ["M9", 595.540, 89.315],
  ["M9", 625.540, 37.315],
  ["M9", 625.540, 43.315],
  ["M9", 625.540, 49.315],
  ["M9", 631.540, 37.315],
  ["M9", 631.540, 43.315],
  ["M9", 631.540, 49.315],
  ["M9", 637.540, 37.315],
  ["M9", 637.540, 43.315],
  ["M9", 637.540, 49.315],
  ["M9", 625.540, 77.315],
  ["M9", 625.540, 83.315],
  ["M9", 625.540, 89.315],
  ["M9", 631.540, 77.315],
  ["M9", 631.540, 83.315],
  ["M9", 631.540, 89.315],
  ["M9", 637.540, 77.315],
  ["M9", 637.540, 83.315],
  ["M9", 637.540, 89.315],
  ["M9", 667.540, 37.315],
  ["M9", 667.540, 43.315],
  ["M9", 667.540, 49.315],
  ["M9", 673.540, 37.315],
  ["M9", 673.540, 43.315],
  ["M9", 673.540, 49.315],
  ["M9", 679.540, 37.315],
  ["M9", 679.540, 43.315],
  ["M9", 679.540, 49.315],
  ["M9", 667.540, 77.315],
  ["M9", 667.540, 83.315],
  ["M9", 667.540, 89.315],
  ["M9", 673.540, 77.315],
  ["M9", 673.540, 83.315],
  ["M9", 673.540, 89.315],
  ["M9", 679.540, 77.315],
  ["M9", 679.540, 83.315],
  ["M9", 679.540, 89.315],
  ["M9", 709.540, 37.315],
  ["M9", 709.540, 43.315],
  ["M9", 709.540, 49.315],
  ["M9", 715.540, 37.315],
  ["M9", 715.540, 43.315],
  ["M9", 715.540, 49.315],
  ["M9", 709.540, 77.315],
  ["M9", 709.540, 83.315],
  ["M9", 709.540, 89.315],
  ["M9", 715.540, 77.315],
  ["M9", 715.540, 83.315],
  ["M9", 715.540, 89.315]
]
