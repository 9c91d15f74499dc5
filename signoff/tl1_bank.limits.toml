# tl1_bank partition, placed four times: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the partition's own estimate of 22,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 2.5% static IR limit; the top has 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Per-macro power estimates (mW)
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x28 = 1.0

# Outline fixed at RTL freeze by the 54% starting utilization: 147.312 x 123.120 um
[[goal]]
figure = "die_area_um2"
max = 18140
