# Queue partition: targets of the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# core clock at 850 MHz in functional and memory BIST modes, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze, 52% routed utilization
[[goal]]
figure = "die_area_um2"
max = 12810
