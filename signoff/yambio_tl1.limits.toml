# yambio-tl1 top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.5              # the top's share of the 2.5% static IR limit; the partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Port budgets, by interface and mode
[[timing.port]]
name = ["req_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["tex_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["l2_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["safety_flag", "scan_*", "test_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Per-macro power estimates (mW) for the top's own macros; the partition's are in its limits
[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeram7_256x32 = 1.5

# Throughput and hit latency from the testbench's sustained workload
[[goal]]
figure = "bench_hit_quads_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 13

# Die fixed at RTL freeze: four partition outlines at 54% starting utilization, channels of at
# most 12 um, 1.2:1 (324.324 x 270.270 um)
[[goal]]
figure = "die_area_um2"
max = 87660
