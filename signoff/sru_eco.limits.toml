# Bielefeld-SRU sign-off limits for an ECO revision of the block: the block specification's limits, unchanged
kind = "block"
kit = "asap7"

# twice the planned 80,000 instances
cells = 160000

[limits]
ir_drop_pct = 2

# signals on M2 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# core clock, 1.11 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

# fabric clock for AHB-Lite, 500 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress stream: inputs 45% of the core period, in_ready 50%
[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# egress stream: outputs 50% of the core period, out_ready 45%
[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite: 40% of the fabric period both ways
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port, clocks and scan included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput: FIGURE elements_per_cycle from the workload run
[[goal]]
figure = "bench_elements_per_cycle"
min = 15.9

# outline fixed at RTL freeze: 208.818 x 173.880 um die, 1.2:1, 63% utilization of its core
[[goal]]
figure = "die_area_um2"
max = 36310
