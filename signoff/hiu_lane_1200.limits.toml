# hiu_lane, 1.2 GHz grade: the specification's limits for one lane tile
kind = "block"
kit = "asap7"

# planned 25,000 instances a lane; ceiling at twice that
cells = 50000

[limits]
# 3% per rail, shared between levels: 1.0% in the lane, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# the 1.05 GHz grade's outline, 72.036 x 75.87 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 5460.0
max = 5470.0
