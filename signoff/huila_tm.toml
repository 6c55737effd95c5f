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
  ["M9", 13.540, 7.595],
  ["M9", 13.540, 13.595],
  ["M9", 13.540, 19.595],
  ["M9", 21.540, 7.595],
  ["M9", 21.540, 13.595],
  ["M9", 21.540, 19.595],
  ["M9", 13.540, 47.595],
  ["M9", 13.540, 53.595],
  ["M9", 13.540, 59.595],
  ["M9", 21.540, 47.595],
  ["M9", 21.540, 53.595],
  ["M9", 21.540, 59.595],
  ["M9", 13.540, 87.595],
  ["M9", 13.540, 93.595],
  ["M9", 13.540, 99.595],
  ["M9", 21.540, 87.595],
  ["M9", 21.540, 93.595],
  ["M9", 21.540, 99.595],
  ["M9", 53.540, 7.595],
  ["M9", 53.540, 13.595],
  ["M9", 53.540, 19.595],
  ["M9", 61.540, 7.595],
  ["M9", 61.540, 13.595],
  ["M9", 61.540, 19.595],
  ["M9", 53.540, 47.595],
  ["M9", 53.540, 53.595],
  ["M9", 53.540, 59.595],
  ["M9", 61.540, 47.595],
  ["M9", 61.540, 53.595],
  ["M9", 61.540, 59.595],
  ["M9", 53.540, 87.595],
  ["M9", 53.540, 93.595],
  ["M9", 53.540, 99.595],
  ["M9", 61.540, 87.595],
  ["M9", 61.540, 93.595],
  ["M9", 61.540, 99.595],
  ["M9", 93.540, 7.595],
  ["M9", 93.540, 13.595],
  ["M9", 93.540, 19.595],
  ["M9", 101.540, 7.595],
  ["M9", 101.540, 13.595],
  ["M9", 101.540, 19.595],
  ["M9", 93.540, 47.595],
  ["M9", 93.540, 53.595],
  ["M9", 93.540, 59.595],
  ["M9", 101.540, 47.595],
  ["M9", 101.540, 53.595],
  ["M9", 101.540, 59.595],
  ["M9", 93.540, 87.595],
  ["M9", 93.540, 93.595],
  ["M9", 93.540, 99.595],
  ["M9", 101.540, 87.595],
  ["M9", 101.540, 93.595],
  ["M9", 101.540, 99.595],
  ["M9", 133.540, 7.595],
  ["M9", 133.540, 13.595],
  ["M9", 133.540, 19.595],
  ["M9", 141.540, 7.595],
  ["M9", 141.540, 13.595],
  ["M9", 141.540, 19.595],
  ["M9", 133.540, 47.595],
  ["M9", 133.540, 53.595],
  ["M9", 133.540, 59.595],
  ["M9", 141.540, 47.595],
  ["M9", 141.540, 53.595],
  ["M9", 141.540, 59.595],
  ["M9", 133.540, 87.595],
  ["M9", 133.540, 93.595],
  ["M9", 133.540, 99.595],
  ["M9", 141.540, 87.595],
  ["M9", 141.540, 93.595],
  ["M9", 141.540, 99.595],
  ["M9", 173.540, 7.595],
  ["M9", 173.540, 13.595],
  ["M9", 173.540, 19.595],
  ["M9", 181.540, 7.595],
  ["M9", 181.540, 13.595],
  ["M9", 181.540, 19.595],
  ["M9", 173.540, 47.595],
  ["M9", 173.540, 53.595],
  ["M9", 173.540, 59.595],
  ["M9", 181.540, 47.595],
  ["M9", 181.540, 53.595],
  ["M9", 181.540, 59.595],
  ["M9", 173.540, 87.595],
  ["M9", 173.540, 93.595],
  ["M9", 173.540, 99.595],
  ["M9", 181.540, 87.595],
  ["M9", 181.540, 93.595],
  ["M9", 181.540, 99.595],
  ["M9", 213.540, 7.595],
  ["M9", 213.540, 13.595],
  ["M9", 213.540, 19.595],
  ["M9", 221.540, 7.595],
  ["M9", 221.540, 13.595],
  ["M9", 221.540, 19.595],
  ["M9", 213.540, 47.595],
  ["M9", 213.540, 53.595],
  ["M9", 213.540, 59.595],
  ["M9", 221.540, 47.595],
  ["M9", 221.540, 53.595],
  ["M9", 221.540, 59.595],
  ["M9", 213.540, 87.595],
  ["M9", 213.540, 93.595],
  ["M9", 213.540, 99.595],
  ["M9", 221.540, 87.595],
  ["M9", 221.540, 93.595],
  ["M9", 221.540, 99.595],
  ["M9", 253.540, 7.595],
  ["M9", 253.540, 13.595],
  ["M9", 253.540, 19.595],
  ["M9", 261.540, 7.595],
  ["M9", 261.540, 13.595],
  ["M9", 261.540, 19.595],
  ["M9", 253.540, 47.595],
  ["M9", 253.540, 53.595],
  ["M9", 253.540, 59.595],
  ["M9", 261.540, 47.595],
  ["M9", 261.540, 53.595],
  ["M9", 261.540, 59.595],
  ["M9", 253.540, 87.595],
  ["M9", 253.540, 93.595],
  ["M9", 253.540, 99.595],
  ["M9", 261.540, 87.595],
  ["M9", 261.540, 93.595],
  ["M9", 261.540, 99.595],
  ["M9", 293.540, 7.595],
  ["M9", 293.540, 13.595],
  ["M9", 293.540, 19.595],
  ["M9", 301.540, 7.595],
  ["M9", 301.540, 13.595],
  ["M9", 301.540, 19.595],
  ["M9", 293.540, 47.595],
  ["M9", 293.540, 53.595],
  ["M9", 293.540, 59.595],
  ["M9", 301.540, 47.595],
  ["M9", 301.540, 53.595],
  ["M9", 301.540, 59.595],
  ["M9", 293.540, 87.595],
  ["M9", 293.540, 93.595],
  ["M9", 293.540, 99.595],
  ["M9", 301.540, 87.595],
  ["M9", 301.540, 93.595],
  ["M9", 301.540, 99.595],
  ["M9", 333.540, 7.595],
  ["M9", 333.540, 13.595],
  ["M9", 333.540, 19.595],
  ["M9", 341.540, 7.595],
  ["M9", 341.540, 13.595],
  ["M9", 341.540, 19.595],
  ["M9", 333.540, 47.595],
  ["M9", 333.540, 53.595],
  ["M9", 333.540, 59.595],
  ["M9", 341.540, 47.595],
  ["M9", 341.540, 53.595],
  ["M9", 341.540, 59.595],
  ["M9", 333.540, 87.595],
  ["M9", 333.540, 93.595],
  ["M9", 333.540, 99.595],
  ["M9", 341.540, 87.595],
  ["M9", 341.540, 93.595],
  ["M9", 341.540, 99.595],
  ["M9", 373.540, 7.595],
  ["M9", 373.540, 13.595],
  ["M9", 373.540, 19.595],
  ["M9", 381.540, 7.595],
  ["M9", 381.540, 13.595],
  ["M9", 381.540, 19.595],
  ["M9", 373.540, 47.595],
  ["M9", 373.540, 53.595],
  ["M9", 373.540, 59.595],
  ["M9", 381.540, 47.595],
  ["M9", 381.540, 53.595],
  ["M9", 381.540, 59.595],
  ["M9", 373.540, 87.595],
  ["M9", 373.540, 93.595],
  ["M9", 373.540, 99.595],
  ["M9", 381.540, 87.595],
  ["M9", 381.540, 93.595],
  ["M9", 381.540, 99.595],
  ["M9", 413.540, 7.595],
  ["M9", 413.540, 13.595],
  ["M9", 413.540, 19.595],
  ["M9", 421.540, 7.595],
  ["M9", 421.540, 13.595],
  ["M9", 421.540, 19.595],
  ["M9", 413.540, 47.595],
  ["M9", 413.540, 53.595],
  ["M9", 413.540, 59.595],
  ["M9", 421.540, 47.595],
  ["M9", 421.540, 53.595],
  ["M9", 421.540, 59.595],
  ["M9", 413.540, 87.595],
  ["M9", 413.540, 93.595],
  ["M9", 413.540, 99.595],
  ["M9", 421.540, 87.595],
  ["M9", 421.540, 93.595],
  ["M9", 421.540, 99.595],
  ["M9", 453.540, 7.595],
  ["M9", 453.540, 13.595],
  ["M9", 453.540, 19.595],
  ["M9", 461.540, 7.595],
  ["M9", 461.540, 13.595],
  ["M9", 461.540, 19.595],
  ["M9", 453.540, 47.595],
  ["M9", 453.540, 53.595],
  ["M9", 453.540, 59.595],
  ["M9", 461.540, 47.595],
  ["M9", 461.540, 53.595],
  ["M9", 461.540, 59.595],
  ["M9", 453.540, 87.595],
  ["M9", 453.540, 93.595],
  ["M9", 453.540, 99.595],
  ["M9", 461.540, 87.595],
  ["M9", 461.540, 93.595],
  ["M9", 461.540, 99.595],
  ["M9", 493.540, 7.595],
  ["M9", 493.540, 13.595],
  ["M9", 493.540, 19.595],
  ["M9", 501.540, 7.595],
  ["M9", 501.540, 13.595],
  ["M9", 501.540, 19.595],
  ["M9", 493.540, 47.595],
  ["M9", 493.540, 53.595],
  ["M9", 493.540, 59.595],
  ["M9", 501.540, 47.595],
  ["M9", 501.540, 53.595],
  ["M9", 501.540, 59.595],
  ["M9", 493.540, 87.595],
  ["M9", 493.540, 93.595],
  ["M9", 493.540, 99.595],
  ["M9", 501.540, 87.595],
  ["M9", 501.540, 93.595],
  ["M9", 501.540, 99.595],
  ["M9", 533.540, 7.595],
  ["M9", 533.540, 13.595],
  ["M9", 533.540, 19.595],
  ["M9", 541.540, 7.595],
  ["M9", 541.540, 13.595],
  ["M9", 541.540, 19.595],
  ["M9", 533.540, 47.595],
  ["M9", 533.540, 53.595],
  ["M9", 533.540, 59.595],
  ["M9", 541.540, 47.595],
  ["M9", 541.540, 53.595],
  ["M9", 541.540, 59.595],
  ["M9", 533.540, 87.595],
  ["M9", 533.540, 93.595],
  ["M9", 533.540, 99.595],
  ["M9", 541.540, 87.595],
  ["M9", 541.540, 93.595],
  ["M9", 541.540, 99.595],
  ["M9", 573.540, 7.595],
  ["M9", 573.540, 13.595],
  ["M9", 573.540, 19.595],
  ["M9", 581.540, 7.595],
  ["M9", 581.540, 13.595],
  ["M9", 581.540, 19.595],
  ["M9", 573.540, 47.595],
  ["M9", 573.540, 53.595],
  ["M9", 573.540, 59.595],
  ["M9", 581.540, 47.595],
  ["M9", 581.540, 53.595],
  ["M9", 581.540, 59.595],
  ["M9", 573.540, 87.595],
  ["M9", 573.540, 93.595],
  ["M9", 573.540, 99.595],
  ["M9", 581.540, 87.595],
  ["M9", 581.540, 93.595],
  ["M9", 581.540, 99.595],
  ["M9", 613.540, 7.595],
  ["M9", 613.540, 13.595],
  ["M9", 613.540, 19.595],
  ["M9", 621.540, 7.595],
  ["M9", 621.540, 13.595],
  ["M9", 621.540, 19.595],
  ["M9", 613.540, 47.595],
  ["M9", 613.540, 53.595],
  ["M9", 613.540, 59.595],
  ["M9", 621.540, 47.595],
  ["M9", 621.540, 53.595],
  ["M9", 621.540, 59.595],
  ["M9", 613.540, 87.595],
  ["M9", 613.540, 93.595],
  ["M9", 613.540, 99.595],
  ["M9", 621.540, 87.595],
  ["M9", 621.540, 93.595],
  ["M9", 621.540, 99.595],
  ["M9", 653.540, 7.595],
  ["M9", 653.540, 13.595],
  ["M9", 653.540, 19.595],
  ["M9", 661.540, 7.595],
  ["M9", 661.540, 13.595],
  ["M9", 661.540, 19.595],
  ["M9", 653.540, 47.595],
  ["M9", 653.540, 53.595],
  ["M9", 653.540, 59.595],
  ["M9", 661.540, 47.595],
  ["M9", 661.540, 53.595],
  ["M9", 661.540, 59.595],
  ["M9", 653.540, 87.595],
  ["M9", 653.540, 93.595],
  ["M9", 653.540, 99.595],
  ["M9", 661.540, 87.595],
  ["M9", 661.540, 93.595],
  ["M9", 661.540, 99.595],
  ["M9", 693.540, 7.595],
  ["M9", 693.540, 13.595],
  ["M9", 693.540, 19.595],
  ["M9", 701.540, 7.595],
  ["M9", 701.540, 13.595],
  ["M9", 701.540, 19.595],
  ["M9", 693.540, 47.595],
  ["M9", 693.540, 53.595],
  ["M9", 693.540, 59.595],
  ["M9", 701.540, 47.595],
  ["M9", 701.540, 53.595],
  ["M9", 701.540, 59.595],
  ["M9", 693.540, 87.595],
  ["M9", 693.540, 93.595],
  ["M9", 693.540, 99.595],
  ["M9", 701.540, 87.595],
  ["M9", 701.540, 93.595],
  ["M9", 701.540, 99.595],
  ["M9", 733.540, 7.595],
  ["M9", 733.540, 13.595],
  ["M9", 733.540, 19.595],
  ["M9", 741.540, 7.595],
  ["M9", 741.540, 13.595],
  ["M9", 741.540, 19.595],
  ["M9", 733.540, 47.595],
  ["M9", 733.540, 53.595],
  ["M9", 733.540, 59.595],
  ["M9", 741.540, 47.595],
  ["M9", 741.540, 53.595],
  ["M9", 741.540, 59.595],
  ["M9", 733.540, 87.595],
  ["M9", 733.540, 93.595],
  ["M9", 733.540, 99.595],
  ["M9", 741.540, 87.595],
  ["M9", 741.540, 93.595],
  ["M9", 741.540, 99.595],
  ["M9", 773.540, 7.595],
  ["M9", 773.540, 13.595],
  ["M9", 773.540, 19.595],
  ["M9", 781.540, 7.595],
  ["M9", 781.540, 13.595],
  ["M9", 781.540, 19.595],
  ["M9", 773.540, 47.595],
  ["M9", 773.540, 53.595],
  ["M9", 773.540, 59.595],
  ["M9", 781.540, 47.595],
  ["M9", 781.540, 53.595],
  ["M9", 781.540, 59.595],
  ["M9", 773.540, 87.595],
  ["M9", 773.540, 93.595],
  ["M9", 773.540, 99.595],
  ["M9", 781.540, 87.595],
  ["M9", 781.540, 93.595],
  ["M9", 781.540, 99.595],
  ["M9", 813.540, 7.595],
  ["M9", 813.540, 13.595],
  ["M9", 813.540, 19.595],
  ["M9", 821.540, 7.595],
  ["M9", 821.540, 13.595],
  ["M9", 821.540, 19.595],
  ["M9", 813.540, 47.595],
  ["M9", 813.540, 53.595],
  ["M9", 813.540, 59.595],
  ["M9", 821.540, 47.595],
  ["M9", 821.540, 53.595],
  ["M9", 821.540, 59.595],
  ["M9", 813.540, 87.595],
  ["M9", 813.540, 93.595],
  ["M9", 813.540, 99.595],
  ["M9", 821.540, 87.595],
  ["M9", 821.540, 93.595],
  ["M9", 821.540, 99.595],
  ["M9", 853.540, 7.595],
  ["M9", 853.540, 13.595],
  ["M9", 853.540, 19.595],
  ["M9", 861.540, 7.595],
  ["M9", 861.540, 13.595],
  ["M9", 861.540, 19.595],
  ["M9", 853.540, 47.595],
  ["M9", 853.540, 53.595],
  ["M9", 853.540, 59.595],
  ["M9", 861.540, 47.595],
  ["M9", 861.540, 53.595],
  ["M9", 861.540, 59.595],
  ["M9", 853.540, 87.595],
  ["M9", 853.540, 93.595],
  ["M9", 853.540, 99.595],
  ["M9", 861.540, 87.595],
  ["M9", 861.540, 93.595],
  ["M9", 861.540, 99.595],
  ["M9", 893.540, 7.595],
  ["M9", 893.540, 13.595],
  ["M9", 893.540, 19.595],
  ["M9", 901.540, 7.595],
  ["M9", 901.540, 13.595],
  ["M9", 901.540, 19.595],
  ["M9", 893.540, 47.595],
  ["M9", 893.540, 53.595],
  ["M9", 893.540, 59.595],
  ["M9", 901.540, 47.595],
  ["M9", 901.540, 53.595],
  ["M9", 901.540, 59.595],
  ["M9", 893.540, 87.595],
  ["M9", 893.540, 93.595],
  ["M9", 893.540, 99.595],
  ["M9", 901.540, 87.595],
  ["M9", 901.540, 93.595],
  ["M9", 901.540, 99.595]
]
sources.VSS = [
  ["M9", 33.540, 27.595],
  ["M9", 33.540, 33.595],
  ["M9", 33.540, 39.595],
  ["M9", 41.540, 27.595],
  ["M9", 41.540, 33.595],
  ["M9", 41.540, 39.595],
  ["M9", 33.540, 67.595],
  ["M9", 33.540, 73.595],
  ["M9", 33.540, 79.595],
  ["M9", 41.540, 67.595],
  ["M9", 41.540, 73.595],
  ["M9", 41.540, 79.595],
  ["M9", 73.540, 27.595],
  ["M9", 73.540, 33.595],
  ["M9", 73.540, 39.595],
  ["M9", 81.540, 27.595],
  ["M9", 81.540, 33.595],
  ["M9", 81.540, 39.595],
  ["M9", 73.540, 67.595],
  ["M9", 73.540, 73.595],
  ["M9", 73.540, 79.595],
  ["M9", 81.540, 67.595],
  ["M9", 81.540, 73.595],
  ["M9", 81.540, 79.595],
  ["M9", 113.540, 27.595],
  ["M9", 113.540, 33.595],
  ["M9", 113.540, 39.595],
  ["M9", 121.540, 27.595],
  ["M9", 121.540, 33.595],
  ["M9", 121.540, 39.595],
  ["M9", 113.540, 67.595],
  ["M9", 113.540, 73.595],
  ["M9", 113.540, 79.595],
  ["M9", 121.540, 67.595],
  ["M9", 121.540, 73.595],
  ["M9", 121.540, 79.595],
  ["M9", 153.540, 27.595],
  ["M9", 153.540, 33.595],
  ["M9", 153.540, 39.595],
  ["M9", 161.540, 27.595],
  ["M9", 161.540, 33.595],
  ["M9", 161.540, 39.595],
  ["M9", 153.540, 67.595],
  ["M9", 153.540, 73.595],
  ["M9", 153.540, 79.595],
  ["M9", 161.540, 67.595],
  ["M9", 161.540, 73.595],
  ["M9", 161.540, 79.595],
  ["M9", 193.540, 27.595],
  ["M9", 193.540, 33.595],
  ["M9", 193.540, 39.595],
  ["M9", 201.540, 27.595],
  ["M9", 201.540, 33.595],
  ["M9", 201.540, 39.595],
  ["M9", 193.540, 67.595],
  ["M9", 193.540, 73.595],
  ["M9", 193.540, 79.595],
  ["M9", 201.540, 67.595],
  ["M9", 201.540, 73.595],
  ["M9", 201.540, 79.595],
  ["M9", 233.540, 27.595],
  ["M9", 233.540, 33.595],
  ["M9", 233.540, 39.595],
  ["M9", 241.540, 27.595],
  ["M9", 241.540, 33.595],
  ["M9", 241.540, 39.595],
  ["M9", 233.540, 67.595],
  ["M9", 233.540, 73.595],
  ["M9", 233.540, 79.595],
  ["M9", 241.540, 67.595],
  ["M9", 241.540, 73.595],
  ["M9", 241.540, 79.595],
  ["M9", 273.540, 27.595],
  ["M9", 273.540, 33.595],
  ["M9", 273.540, 39.595],
  ["M9", 281.540, 27.595],
  ["M9", 281.540, 33.595],
  ["M9", 281.540, 39.595],
  ["M9", 273.540, 67.595],
  ["M9", 273.540, 73.595],
  ["M9", 273.540, 79.595],
  ["M9", 281.540, 67.595],
  ["M9", 281.540, 73.595],
  ["M9", 281.540, 79.595],
  ["M9", 313.540, 27.595],
  ["M9", 313.540, 33.595],
  ["M9", 313.540, 39.595],
  ["M9", 321.540, 27.595],
  ["M9", 321.540, 33.595],
  ["M9", 321.540, 39.595],
  ["M9", 313.540, 67.595],
  ["M9", 313.540, 73.595],
  ["M9", 313.540, 79.595],
  ["M9", 321.540, 67.595],
  ["M9", 321.540, 73.595],
  ["M9", 321.540, 79.595],
  ["M9", 353.540, 27.595],
  ["M9", 353.540, 33.595],
  ["M9", 353.540, 39.595],
  ["M9", 361.540, 27.595],
  ["M9", 361.540, 33.595],
  ["M9", 361.540, 39.595],
  ["M9", 353.540, 67.595],
  ["M9", 353.540, 73.595],
  ["M9", 353.540, 79.595],
  ["M9", 361.540, 67.595],
  ["M9", 361.540, 73.595],
  ["M9", 361.540, 79.595],
  ["M9", 393.540, 27.595],
  ["M9", 393.540, 33.595],
  ["M9", 393.540, 39.595],
  ["M9", 401.540, 27.595],
  ["M9", 401.540, 33.595],
  ["M9", 401.540, 39.595],
  ["M9", 393.540, 67.595],
  ["M9", 393.540, 73.595],
  ["M9", 393.540, 79.595],
  ["M9", 401.540, 67.595],
  ["M9", 401.540, 73.595],
  ["M9", 401.540, 79.595],
  ["M9", 433.540, 27.595],
  ["M9", 433.540, 33.595],
  ["M9", 433.540, 39.595],
  ["M9", 441.540, 27.595],
  ["M9", 441.540, 33.595],
  ["M9", 441.540, 39.595],
  ["M9", 433.540, 67.595],
  ["M9", 433.540, 73.595],
  ["M9", 433.540, 79.595],
  ["M9", 441.540, 67.595],
  ["M9", 441.540, 73.595],
  ["M9", 441.540, 79.595],
  ["M9", 473.540, 27.595],
  ["M9", 473.540, 33.595],
  ["M9", 473.540, 39.595],
  ["M9", 481.540, 27.595],
  ["M9", 481.540, 33.595],
  ["M9", 481.540, 39.595],
  ["M9", 473.540, 67.595],
  ["M9", 473.540, 73.595],
  ["M9", 473.540, 79.595],
  ["M9", 481.540, 67.595],
  ["M9", 481.540, 73.595],
  ["M9", 481.540, 79.595],
  ["M9", 513.540, 27.595],
  ["M9", 513.540, 33.595],
  ["M9", 513.540, 39.595],
  ["M9", 521.540, 27.595],
  ["M9", 521.540, 33.595],
  ["M9", 521.540, 39.595],
  ["M9", 513.540, 67.595],
  ["M9", 513.540, 73.595],
  ["M9", 513.540, 79.595],
  ["M9", 521.540, 67.595],
  ["M9", 521.540, 73.595],
  ["M9", 521.540, 79.595],
  ["M9", 553.540, 27.595],
  ["M9", 553.540, 33.595],
  ["M9", 553.540, 39.595],
  ["M9", 561.540, 27.595],
  ["M9", 561.540, 33.595],
  ["M9", 561.540, 39.595],
  ["M9", 553.540, 67.595],
  ["M9", 553.540, 73.595],
  ["M9", 553.540, 79.595],
  ["M9", 561.540, 67.595],
  ["M9", 561.540, 73.595],
  ["M9", 561.540, 79.595],
  ["M9", 593.540, 27.595],
  ["M9", 593.540, 33.595],
  ["M9", 593.540, 39.595],
  ["M9", 601.540, 27.595],
  ["M9", 601.540, 33.595],
  ["M9", 601.540, 39.595],
  ["M9", 593.540, 67.595],
  ["M9", 593.540, 73.595],
  ["M9", 593.540, 79.595],
  ["M9", 601.540, 67.595],
  ["M9", 601.540, 73.595],
  ["M9", 601.540, 79.595],
  ["M9", 633.540, 27.595],
  ["M9", 633.540, 33.595],
  ["M9", 633.540, 39.595],
  ["M9", 641.540, 27.595],
  ["M9", 641.540, 33.595],
  ["M9", 641.540, 39.595],
  ["M9", 633.540, 67.595],
  ["M9", 633.540, 73.595],
  ["M9", 633.540, 79.595],
  ["M9", 641.540, 67.595],
  ["M9", 641.540, 73.595],
  ["M9", 641.540, 79.595],
  ["M9", 673.540, 27.595],
  ["M9", 673.540, 33.595],
  ["M9", 673.540, 39.595],
  ["M9", 681.540, 27.595],
  ["M9", 681.540, 33.595],
  ["M9", 681.540, 39.595],
  ["M9", 673.540, 67.595],
  ["M9", 673.540, 73.595],
  ["M9", 673.540, 79.595],
  ["M9", 681.540, 67.595],
  ["M9", 681.540, 73.595],
  ["M9", 681.540, 79.595],
  ["M9", 713.540, 27.595],
  ["M9", 713.540, 33.595],
  ["M9", 713.540, 39.595],
  ["M9", 721.540, 27.595],
  ["M9", 721.540, 33.595],
  ["M9", 721.540, 39.595],
  ["M9", 713.540, 67.595],
  ["M9", 713.540, 73.595],
  ["M9", 713.540, 79.595],
  ["M9", 721.540, 67.595],
  ["M9", 721.540, 73.595],
  ["M9", 721.540, 79.595],
  ["M9", 753.540, 27.595],
  ["M9", 753.540, 33.595],
  ["M9", 753.540, 39.595],
  ["M9", 761.540, 27.595],
  ["M9", 761.540, 33.595],
  ["M9", 761.540, 39.595],
  ["M9", 753.540, 67.595],
  ["M9", 753.540, 73.595],
  ["M9", 753.540, 79.595],
  ["M9", 761.540, 67.595],
  ["M9", 761.540, 73.595],
  ["M9", 761.540, 79.595],
  ["M9", 793.540, 27.595],
  ["M9", 793.540, 33.595],
  ["M9", 793.540, 39.595],
  ["M9", 801.540, 27.595],
  ["M9", 801.540, 33.595],
  ["M9", 801.540, 39.595],
  ["M9", 793.540, 67.595],
  ["M9", 793.540, 73.595],
  ["M9", 793.540, 79.595],
  ["M9", 801.540, 67.595],
  ["M9", 801.540, 73.595],
  ["M9", 801.540, 79.595],
  ["M9", 833.540, 27.595],
  ["M9", 833.540, 33.595],
  ["M9", 833.540, 39.595],
  ["M9", 841.540, 27.595],
  ["M9", 841.540, 33.595],
  ["M9", 841.540, 39.595],
  ["M9", 833.540, 67.595],
  ["M9", 833.540, 73.595],
  ["M9", 833.540, 79.595],
  ["M9", 841.540, 67.595],
  ["M9", 841.540, 73.595],
  ["M9", 841.540, 79.595],
  ["M9", 873.540, 27.595],
  ["M9", 873.540, 33.595],
  ["M9", 873.540, 39.595],
  ["M9", 881.540, 27.595],
  ["M9", 881.540, 33.595],
  ["M9", 881.540, 39.595],
  ["M9", 873.540, 67.595],
  ["M9", 873.540, 73.595],
  ["M9", 873.540, 79.595],
  ["M9", 881.540, 67.595],
  ["M9", 881.540, 73.595],
  ["M9", 881.540, 79.595]
]
