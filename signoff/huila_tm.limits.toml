# Huila-TM block level: targets of the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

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

[[timing.clock]]
name = "apb_clk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge: packet buffer
[[timing.port]]
name = "arr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vrd_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# south edge: egress pipelines
[[timing.port]]
name = "dep*"
modes = ["func", "bist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hl*"
modes = ["func", "bist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# functional ports while the tester shifts
[[timing.port]]
name = "arr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vrd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dep*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hl*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# west edge: APB in every mode, scan ports in shift
[[timing.port]]
name = "apb_p*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput, verdict latency and BIST length, from the top-level testbench
[[goal]]
figure = "bench_arrivals_per_kcycle"
min = 1000

[[goal]]
figure = "bench_departures_per_kcycle"
min = 500

[[goal]]
figure = "bench_verdict_cycles"
max = 10

[[goal]]
figure = "bench_bist_cycles"
max = 12000

# one departure per two cycles on a port even when successive minimums share one heap path
[[goal]]
figure = "bench_one_path_departures_per_kcycle"
min = 500

# outline at RTL freeze: each partition at 52% routed utilization, channels within 10 um
[[goal]]
figure = "die_area_um2"
max = 94300
