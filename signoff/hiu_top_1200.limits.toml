# hiu_top, 1.2 GHz grade: the specification's limits for the top
kind = "block"
kit = "asap7"

# planned 30,000 instances in the top's own logic; ceiling at twice that
cells = 60000

[limits]
# 3% per rail, shared between levels: 2.0% at the top, 1.0% in each lane
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# configuration ring, 200 MHz, asynchronous to core_clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# request link: inputs 380 ps, the ready return 430 ps
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]

# hit link: outputs 430 ps, the ready return 380 ps
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]

# configuration ring, 2.5 ns each way
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# sustained throughput: one iteration per 48 cycles in every lane
[[goal]]
figure = "lane_iteration_interval"
value = "bench_window_cycles * bench_lanes / bench_iterations"
max = 48.0

# the 1.05 GHz grade's outline, 520.398 x 271.35 um (1.92:1, long side
# east-west), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 141100.0
max = 141300.0
