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
  ["M9", 5.540, 17.315],
  ["M9", 5.540, 23.315],
  ["M9", 5.540, 29.315],
  ["M9", 13.540, 17.315],
  ["M9", 13.540, 23.315],
  ["M9", 13.540, 29.315],
  ["M9", 5.540, 57.315],
  ["M9", 5.540, 63.315],
  ["M9", 5.540, 69.315],
  ["M9", 13.540, 57.315],
  ["M9", 13.540, 63.315],
  ["M9", 13.540, 69.315],
  ["M9", 5.540, 97.315],
  ["M9", 5.540, 103.315],
  ["M9", 5.540, 109.315],
  ["M9", 13.540, 97.315],
  ["M9", 13.540, 103.315],
  ["M9", 13.540, 109.315],
  ["M9", 45.540, 17.315],
  ["M9", 45.540, 23.315],
  ["M9", 45.540, 29.315],
  ["M9", 53.540, 17.315],
  ["M9", 53.540, 23.315],
  ["M9", 53.540, 29.315],
  ["M9", 45.540, 57.315],
  ["M9", 45.540, 63.315],
  ["M9", 45.540, 69.315],
  ["M9", 53.540, 57.315],
  ["M9", 53.540, 63.315],
  ["M9", 53.540, 69.315],
  ["M9", 45.540, 97.315],
  ["M9", 45.540, 103.315],
  ["M9", 45.540, 109.315],
  ["M9", 53.540, 97.315],
  ["M9", 53.540, 103.315],
  ["M9", 53.540, 109.315],
  ["M9", 85.540, 17.315],
  ["M9", 85.540, 23.315],
  ["M9", 85.540, 29.315],
  ["M9", 93.540, 17.315],
  ["M9", 93.540, 23.315],
  ["M9", 93.540, 29.315],
  ["M9", 85.540, 57.315],
  ["M9", 85.540, 63.315],
  ["M9", 85.540, 69.315],
  ["M9", 93.540, 57.315],
  ["M9", 93.540, 63.315],
  ["M9", 93.540, 69.315],
  ["M9", 85.540, 97.315],
  ["M9", 85.540, 103.315],
  ["M9", 85.540, 109.315],
  ["M9", 93.540, 97.315],
  ["M9", 93.540, 103.315],
  ["M9", 93.540, 109.315],
  ["M9", 125.540, 17.315],
  ["M9", 125.540, 23.315],
  ["M9", 125.540, 29.315],
  ["M9", 133.540, 17.315],
  ["M9", 133.540, 23.315],
  ["M9", 133.540, 29.315],
  ["M9", 125.540, 57.315],
  ["M9", 125.540, 63.315],
  ["M9", 125.540, 69.315],
  ["M9", 133.540, 57.315],
  ["M9", 133.540, 63.315],
  ["M9", 133.540, 69.315],
  ["M9", 125.540, 97.315],
  ["M9", 125.540, 103.315],
  ["M9", 125.540, 109.315],
  ["M9", 133.540, 97.315],
  ["M9", 133.540, 103.315],
  ["M9", 133.540, 109.315],
  ["M9", 165.540, 17.315],
  ["M9", 165.540, 23.315],
  ["M9", 165.540, 29.315],
  ["M9", 173.540, 17.315],
  ["M9", 173.540, 23.315],
  ["M9", 173.540, 29.315],
  ["M9", 165.540, 57.315],
  ["M9", 165.540, 63.315],
  ["M9", 165.540, 69.315],
  ["M9", 173.540, 57.315],
  ["M9", 173.540, 63.315],
  ["M9", 173.540, 69.315],
  ["M9", 165.540, 97.315],
  ["M9", 165.540, 103.315],
  ["M9", 165.540, 109.315],
  ["M9", 173.540, 97.315],
  ["M9", 173.540, 103.315],
  ["M9", 173.540, 109.315],
  ["M9", 205.540, 17.315],
  ["M9", 205.540, 23.315],
  ["M9", 205.540, 29.315],
  ["M9", 213.540, 17.315],
  ["M9", 213.540, 23.315],
  ["M9", 213.540, 29.315],
  ["M9", 205.540, 57.315],
  ["M9", 205.540, 63.315],
  ["M9", 205.540, 69.315],
  ["M9", 213.540, 57.315],
  ["M9", 213.540, 63.315],
  ["M9", 213.540, 69.315],
  ["M9", 205.540, 97.315],
  ["M9", 205.540, 103.315],
  ["M9", 205.540, 109.315],
  ["M9", 213.540, 97.315],
  ["M9", 213.540, 103.315],
  ["M9", 213.540, 109.315],
  ["M9", 245.540, 17.315],
  ["M9", 245.540, 23.315],
  ["M9", 245.540, 29.315],
  ["M9", 253.540, 17.315],
  ["M9", 253.540, 23.315],
  ["M9", 253.540, 29.315],
  ["M9", 245.540, 57.315],
  ["M9", 245.540, 63.315],
  ["M9", 245.540, 69.315],
  ["M9", 253.540, 57.315],
  ["M9", 253.540, 63.315],
  ["M9", 253.540, 69.315],
  ["M9", 245.540, 97.315],
  ["M9", 245.540, 103.315],
  ["M9", 245.540, 109.315],
  ["M9", 253.540, 97.315],
  ["M9", 253.540, 103.315],
  ["M9", 253.540, 109.315],
  ["M9", 285.540, 17.315],
  ["M9", 285.540, 23.315],
  ["M9", 285.540, 29.315],
  ["M9", 293.540, 17.315],
  ["M9", 293.540, 23.315],
  ["M9", 293.540, 29.315],
  ["M9", 285.540, 57.315],
  ["M9", 285.540, 63.315],
  ["M9", 285.540, 69.315],
  ["M9", 293.540, 57.315],
  ["M9", 293.540, 63.315],
  ["M9", 293.540, 69.315],
  ["M9", 285.540, 97.315],
  ["M9", 285.540, 103.315],
  ["M9", 285.540, 109.315],
  ["M9", 293.540, 97.315],
  ["M9", 293.540, 103.315],
  ["M9", 293.540, 109.315],
  ["M9", 325.540, 17.315],
  ["M9", 325.540, 23.315],
  ["M9", 325.540, 29.315],
  ["M9", 333.540, 17.315],
  ["M9", 333.540, 23.315],
  ["M9", 333.540, 29.315],
  ["M9", 325.540, 57.315],
  ["M9", 325.540, 63.315],
  ["M9", 325.540, 69.315],
  ["M9", 333.540, 57.315],
  ["M9", 333.540, 63.315],
  ["M9", 333.540, 69.315],
  ["M9", 325.540, 97.315],
  ["M9", 325.540, 103.315],
  ["M9", 325.540, 109.315],
  ["M9", 333.540, 97.315],
  ["M9", 333.540, 103.315],
  ["M9", 333.540, 109.315],
  ["M9", 365.540, 17.315],
  ["M9", 365.540, 23.315],
  ["M9", 365.540, 29.315],
  ["M9", 373.540, 17.315],
  ["M9", 373.540, 23.315],
  ["M9", 373.540, 29.315],
  ["M9", 365.540, 57.315],
  ["M9", 365.540, 63.315],
  ["M9", 365.540, 69.315],
  ["M9", 373.540, 57.315],
  ["M9", 373.540, 63.315],
  ["M9", 373.540, 69.315],
  ["M9", 365.540, 97.315],
  ["M9", 365.540, 103.315],
  ["M9", 365.540, 109.315],
  ["M9", 373.540, 97.315],
  ["M9", 373.540, 103.315],
  ["M9", 373.540, 109.315],
  ["M9", 405.540, 17.315],
  ["M9", 405.540, 23.315],
  ["M9", 405.540, 29.315],
  ["M9", 413.540, 17.315],
  ["M9", 413.540, 23.315],
  ["M9", 413.540, 29.315],
  ["M9", 405.540, 57.315],
  ["M9", 405.540, 63.315],
  ["M9", 405.540, 69.315],
  ["M9", 413.540, 57.315],
  ["M9", 413.540, 63.315],
  ["M9", 413.540, 69.315],
  ["M9", 405.540, 97.315],
  ["M9", 405.540, 103.315],
  ["M9", 405.540, 109.315],
  ["M9", 413.540, 97.315],
  ["M9", 413.540, 103.315],
  ["M9", 413.540, 109.315],
  ["M9", 445.540, 17.315],
  ["M9", 445.540, 23.315],
  ["M9", 445.540, 29.315],
  ["M9", 453.540, 17.315],
  ["M9", 453.540, 23.315],
  ["M9", 453.540, 29.315],
  ["M9", 445.540, 57.315],
  ["M9", 445.540, 63.315],
  ["M9", 445.540, 69.315],
  ["M9", 453.540, 57.315],
  ["M9", 453.540, 63.315],
  ["M9", 453.540, 69.315],
  ["M9", 445.540, 97.315],
  ["M9", 445.540, 103.315],
  ["M9", 445.540, 109.315],
  ["M9", 453.540, 97.315],
  ["M9", 453.540, 103.315],
  ["M9", 453.540, 109.315],
  ["M9", 485.540, 17.315],
  ["M9", 485.540, 23.315],
  ["M9", 485.540, 29.315],
  ["M9", 493.540, 17.315],
  ["M9", 493.540, 23.315],
  ["M9", 493.540, 29.315],
  ["M9", 485.540, 57.315],
  ["M9", 485.540, 63.315],
  ["M9", 485.540, 69.315],
  ["M9", 493.540, 57.315],
  ["M9", 493.540, 63.315],
  ["M9", 493.540, 69.315],
  ["M9", 485.540, 97.315],
  ["M9", 485.540, 103.315],
  ["M9", 485.540, 109.315],
  ["M9", 493.540, 97.315],
  ["M9", 493.540, 103.315],
  ["M9", 493.540, 109.315],
  ["M9", 525.540, 17.315],
  ["M9", 525.540, 23.315],
  ["M9", 525.540, 29.315],
  ["M9", 533.540, 17.315],
  ["M9", 533.540, 23.315],
  ["M9", 533.540, 29.315],
  ["M9", 525.540, 57.315],
  ["M9", 525.540, 63.315],
  ["M9", 525.540, 69.315],
  ["M9", 533.540, 57.315],
  ["M9", 533.540, 63.315],
  ["M9", 533.540, 69.315],
  ["M9", 525.540, 97.315],
  ["M9", 525.540, 103.315],
  ["M9", 525.540, 109.315],
  ["M9", 533.540, 97.315],
  ["M9", 533.540, 103.315],
  ["M9", 533.540, 109.315],
  ["M9", 565.540, 17.315],
  ["M9", 565.540, 23.315],
  ["M9", 565.540, 29.315],
  ["M9", 573.540, 17.315],
  ["M9", 573.540, 23.315],
  ["M9", 573.540, 29.315],
  ["M9", 565.540, 57.315],
  ["M9", 565.540, 63.315],
  ["M9", 565.540, 69.315],
  ["M9", 573.540, 57.315],
  ["M9", 573.540, 63.315],
  ["M9", 573.540, 69.315],
  ["M9", 565.540, 97.315],
  ["M9", 565.540, 103.315],
  ["M9", 565.540, 109.315],
  ["M9", 573.540, 97.315],
  ["M9", 573.540, 103.315],
  ["M9", 573.540, 109.315],
  ["M9", 605.540, 17.315],
  ["M9", 605.540, 23.315],
  ["M9", 605.540, 29.315],
  ["M9", 613.540, 17.315],
  ["M9", 613.540, 23.315],
  ["M9", 613.540, 29.315],
  ["M9", 605.540, 57.315],
  ["M9", 605.540, 63.315],
  ["M9", 605.540, 69.315],
  ["M9", 613.540, 57.315],
  ["M9", 613.540, 63.315],
  ["M9", 613.540, 69.315],
  ["M9", 605.540, 97.315],
  ["M9", 605.540, 103.315],
  ["M9", 605.540, 109.315],
  ["M9", 613.540, 97.315],
  ["M9", 613.540, 103.315],
  ["M9", 613.540, 109.315],
  ["M9", 645.540, 17.315],
  ["M9", 645.540, 23.315],
  ["M9", 645.540, 29.315],
  ["M9", 653.540, 17.315],
  ["M9", 653.540, 23.315],
  ["M9", 653.540, 29.315],
  ["M9", 645.540, 57.315],
  ["M9", 645.540, 63.315],
  ["M9", 645.540, 69.315],
  ["M9", 653.540, 57.315],
  ["M9", 653.540, 63.315],
  ["M9", 653.540, 69.315],
  ["M9", 645.540, 97.315],
  ["M9", 645.540, 103.315],
  ["M9", 645.540, 109.315],
  ["M9", 653.540, 97.315],
  ["M9", 653.540, 103.315],
  ["M9", 653.540, 109.315],
  ["M9", 685.540, 17.315],
  ["M9", 685.540, 23.315],
  ["M9", 685.540, 29.315],
  ["M9", 693.540, 17.315],
  ["M9", 693.540, 23.315],
  ["M9", 693.540, 29.315],
  ["M9", 685.540, 57.315],
  ["M9", 685.540, 63.315],
  ["M9", 685.540, 69.315],
  ["M9", 693.540, 57.315],
  ["M9", 693.540, 63.315],
  ["M9", 693.540, 69.315],
  ["M9", 685.540, 97.315],
  ["M9", 685.540, 103.315],
  ["M9", 685.540, 109.315],
  ["M9", 693.540, 97.315],
  ["M9", 693.540, 103.315],
  ["M9", 693.540, 109.315],
  ["M9", 725.540, 17.315],
  ["M9", 725.540, 23.315],
  ["M9", 725.540, 29.315],
  ["M9", 733.540, 17.315],
  ["M9", 733.540, 23.315],
  ["M9", 733.540, 29.315],
  ["M9", 725.540, 57.315],
  ["M9", 725.540, 63.315],
  ["M9", 725.540, 69.315],
  ["M9", 733.540, 57.315],
  ["M9", 733.540, 63.315],
  ["M9", 733.540, 69.315],
  ["M9", 725.540, 97.315],
  ["M9", 725.540, 103.315],
  ["M9", 725.540, 109.315],
  ["M9", 733.540, 97.315],
  ["M9", 733.540, 103.315],
  ["M9", 733.540, 109.315]
]
sources.VSS = [
  ["M9", 25.540, 37.315],
  ["M9", 25.540, 43.315],
  ["M9", 25.540, 49.315],
  ["M9", 33.540, 37.315],
  ["M9", 33.540, 43.315],
  ["M9", 33.540, 49.315],
  ["M9", 25.540, 77.315],
  ["M9", 25.540, 83.315],
  ["M9", 25.540, 89.315],
  ["M9", 33.540, 77.315],
  ["M9", 33.540, 83.315],
  ["M9", 33.540, 89.315],
  ["M9", 65.540, 37.315],
  ["M9", 65.540, 43.315],
  ["M9", 65.540, 49.315],
  ["M9", 73.540, 37.315],
  ["M9", 73.540, 43.315],
  ["M9", 73.540, 49.315],
  ["M9", 65.540, 77.315],
  ["M9", 65.540, 83.315],
  ["M9", 65.540, 89.315],
  ["M9", 73.540, 77.315],
  ["M9", 73.540, 83.315],
  ["M9", 73.540, 89.315],
  ["M9", 105.540, 37.315],
  ["M9", 105.540, 43.315],
  ["M9", 105.540, 49.315],
  ["M9", 113.540, 37.315],
  ["M9", 113.540, 43.315],
  ["M9", 113.540, 49.315],
  ["M9", 105.540, 77.315],
  ["M9", 105.540, 83.315],
  ["M9", 105.540, 89.315],
  ["M9", 113.540, 77.315],
  ["M9", 113.540, 83.315],
  ["M9", 113.540, 89.315],
  ["M9", 145.540, 37.315],
  ["M9", 145.540, 43.315],
  ["M9", 145.540, 49.315],
  ["M9", 153.540, 37.315],
  ["M9", 153.540, 43.315],
  ["M9", 153.540, 49.315],
  ["M9", 145.540, 77.315],
  ["M9", 145.540, 83.315],
  ["M9", 145.540, 89.315],
  ["M9", 153.540, 77.315],
  ["M9", 153.540, 83.315],
  ["M9", 153.540, 89.315],
  ["M9", 185.540, 37.315],
  ["M9", 185.540, 43.315],
  ["M9", 185.540, 49.315],
  ["M9", 193.540, 37.315],
  ["M9", 193.540, 43.315],
  ["M9", 193.540, 49.315],
  ["M9", 185.540, 77.315],
  ["M9", 185.540, 83.315],
  ["M9", 185.540, 89.315],
  ["M9", 193.540, 77.315],
  ["M9", 193.540, 83.315],
  ["M9", 193.540, 89.315],
  ["M9", 225.540, 37.315],
  ["M9", 225.540, 43.315],
  ["M9", 225.540, 49.315],
  ["M9", 233.540, 37.315],
  ["M9", 233.540, 43.315],
  ["M9", 233.540, 49.315],
  ["M9", 225.540, 77.315],
  ["M9", 225.540, 83.315],
  ["M9", 225.540, 89.315],
  ["M9", 233.540, 77.315],
  ["M9", 233.540, 83.315],
  ["M9", 233.540, 89.315],
  ["M9", 265.540, 37.315],
  ["M9", 265.540, 43.315],
  ["M9", 265.540, 49.315],
  ["M9", 273.540, 37.315],
  ["M9", 273.540, 43.315],
  ["M9", 273.540, 49.315],
  ["M9", 265.540, 77.315],
  ["M9", 265.540, 83.315],
  ["M9", 265.540, 89.315],
  ["M9", 273.540, 77.315],
  ["M9", 273.540, 83.315],
  ["M9", 273.540, 89.315],
  ["M9", 305.540, 37.315],
  ["M9", 305.540, 43.315],
  ["M9", 305.540, 49.315],
  ["M9", 313.540, 37.315],
  ["M9", 313.540, 43.315],
  ["M9", 313.540, 49.315],
  ["M9", 305.540, 77.315],
  ["M9", 305.540, 83.315],
  ["M9", 305.540, 89.315],
  ["M9", 313.540, 77.315],
  ["M9", 313.540, 83.315],
  ["M9", 313.540, 89.315],
  ["M9", 345.540, 37.315],
  ["M9", 345.540, 43.315],
  ["M9", 345.540, 49.315],
  ["M9", 353.540, 37.315],
  ["M9", 353.540, 43.315],
  ["M9", 353.540, 49.315],
  ["M9", 345.540, 77.315],
  ["M9", 345.540, 83.315],
  ["M9", 345.540, 89.315],
  ["M9", 353.540, 77.315],
  ["M9", 353.540, 83.315],
  ["M9", 353.540, 89.315],
  ["M9", 385.540, 37.315],
  ["M9", 385.540, 43.315],
  ["M9", 385.540, 49.315],
  ["M9", 393.540, 37.315],
  ["M9", 393.540, 43.315],
  ["M9", 393.540, 49.315],
  ["M9", 385.540, 77.315],
  ["M9", 385.540, 83.315],
  ["M9", 385.540, 89.315],
  ["M9", 393.540, 77.315],
  ["M9", 393.540, 83.315],
  ["M9", 393.540, 89.315],
  ["M9", 425.540, 37.315],
  ["M9", 425.540, 43.315],
  ["M9", 425.540, 49.315],
  ["M9", 433.540, 37.315],
  ["M9", 433.540, 43.315],
  ["M9", 433.540, 49.315],
  ["M9", 425.540, 77.315],
  ["M9", 425.540, 83.315],
  ["M9", 425.540, 89.315],
  ["M9", 433.540, 77.315],
  ["M9", 433.540, 83.315],
  ["M9", 433.540, 89.315],
  ["M9", 465.540, 37.315],
  ["M9", 465.540, 43.315],
  ["M9", 465.540, 49.315],
  ["M9", 473.540, 37.315],
  ["M9", 473.540, 43.315],
  ["M9", 473.540, 49.315],
  ["M9", 465.540, 77.315],
  ["M9", 465.540, 83.315],
  ["M9", 465.540, 89.315],
  ["M9", 473.540, 77.315],
  ["M9", 473.540, 83.315],
  ["M9", 473.540, 89.315],
  ["M9", 505.540, 37.315],
  ["M9", 505.540, 43.315],
  ["M9", 505.540, 49.315],
  ["M9", 513.540, 37.315],
  ["M9", 513.540, 43.315],
  ["M9", 513.540, 49.315],
  ["M9", 505.540, 77.315],
  ["M9", 505.540, 83.315],
  ["M9", 505.540, 89.315],
  ["M9", 513.540, 77.315],
  ["M9", 513.540, 83.315],
  ["M9", 513.540, 89.315],
  ["M9", 545.540, 37.315],
  ["M9", 545.540, 43.315],
  ["M9", 545.540, 49.315],
  ["M9", 553.540, 37.315],
  ["M9", 553.540, 43.315],
  ["M9", 553.540, 49.315],
  ["M9", 545.540, 77.315],
  ["M9", 545.540, 83.315],
  ["M9", 545.540, 89.315],
  ["M9", 553.540, 77.315],
  ["M9", 553.540, 83.315],
  ["M9", 553.540, 89.315],
  ["M9", 585.540, 37.315],
  ["M9", 585.540, 43.315],
  ["M9", 585.540, 49.315],
  ["M9", 593.540, 37.315],
  ["M9", 593.540, 43.315],
  ["M9", 593.540, 49.315],
  ["M9", 585.540, 77.315],
  ["M9", 585.540, 83.315],
  ["M9", 585.540, 89.315],
  ["M9", 593.540, 77.315],
  ["M9", 593.540, 83.315],
  ["M9", 593.540, 89.315],
  ["M9", 625.540, 37.315],
  ["M9", 625.540, 43.315],
  ["M9", 625.540, 49.315],
  ["M9", 633.540, 37.315],
  ["M9", 633.540, 43.315],
  ["M9", 633.540, 49.315],
  ["M9", 625.540, 77.315],
  ["M9", 625.540, 83.315],
  ["M9", 625.540, 89.315],
  ["M9", 633.540, 77.315],
  ["M9", 633.540, 83.315],
  ["M9", 633.540, 89.315],
  ["M9", 665.540, 37.315],
  ["M9", 665.540, 43.315],
  ["M9", 665.540, 49.315],
  ["M9", 673.540, 37.315],
  ["M9", 673.540, 43.315],
  ["M9", 673.540, 49.315],
  ["M9", 665.540, 77.315],
  ["M9", 665.540, 83.315],
  ["M9", 665.540, 89.315],
  ["M9", 673.540, 77.315],
  ["M9", 673.540, 83.315],
  ["M9", 673.540, 89.315],
  ["M9", 705.540, 37.315],
  ["M9", 705.540, 43.315],
  ["M9", 705.540, 49.315],
  ["M9", 713.540, 37.315],
  ["M9", 713.540, 43.315],
  ["M9", 713.540, 49.315],
  ["M9", 705.540, 77.315],
  ["M9", 705.540, 83.315],
  ["M9", 705.540, 89.315],
  ["M9", 713.540, 77.315],
  ["M9", 713.540, 83.315],
  ["M9", 713.540, 89.315]
]
