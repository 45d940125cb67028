# Egress credit scheduler partition: limits from the specification

kind = "block"
kit = "asap7"

# ceiling at twice the 27,000-instance estimate
cells = 54000

[limits]
# 3% at 1.25x the saturation workload is 2.4% at its own power, split 0.8% partition and 1.6% top
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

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

# one credit per ingress every 8/N cycles, at the two lookup ports chosen at the first synthesis
[[goal]]
figure = "bench_cycles_per_credit"
max = 4.02

# partition outline at 54% utilization, 130.086 x 91.260 um (11,872 um2), frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 11900
