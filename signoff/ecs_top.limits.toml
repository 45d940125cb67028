# Egress credit scheduler top: limits from the specification

kind = "block"
kit = "asap7"

# ceiling at twice the 16,000-instance estimate
cells = 32000

[limits]
# 3% at 1.25x the saturation workload is 2.4% at its own power, split 0.8% partition and 1.6% top
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB
[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress updates from the adjacent queue managers
[[timing.port]]
name = "ing_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# egress feedback, which crosses the die
[[timing.port]]
name = "fb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# grant bus
[[timing.port]]
name = "grant_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, scan_in and scan_out included
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one credit per ingress every 8/N cycles, at the two lookup ports chosen at the first synthesis
[[goal]]
figure = "bench_cycles_per_credit"
max = 4.02

# die from the frozen partition outline, 10.3 um channels and the 56.7 um spine, 557.3 x 245.7 um (136,937 um2)
[[goal]]
figure = "die_area_um2"
max = 137300
