# hiu_top, release 1.1: CONTROL.enable resets to 0, as an ECO on the routed
# 1.0 top
include = ["signoff/hiu_top.limits.toml", "signoff/hiu_top.common.toml"]
design = "designs/hiu_top_control_reset.json"
patience = 4

# The patched RTL's synthesis, and the ECO stage's database read as DEF
[files]
synth = "build/hiu_top_control_reset/synth/hiu_top.v"
def = "build/hiu_top_control_reset/final/hiu_top.def"
gds = "build/hiu_top_control_reset/final/hiu_top.gds"

# Against the 1.0 top's final database
[frozen]
start = "build/hiu_top/final/hiu_top.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_37506_", "_48917_", "_48918_"]
reason = "the ECO adds the patched cones' cells in free sites; _37506_ (OA22x2, the 1.0 reset term of u_core_config.config_q[32]) and _48917_ and _48918_ (OA331x1 and AO21x1, that of u_ring_node.control_q) drive nothing once both registers read the new cones, and are removed; every other 1.0 cell, the pins, the outline and the clock tree stay"

# The ECO's own bounds, from its trial run: four cells added, the three
# gates above removed, and 22 nets rerouted: 14 nets on changed pins, 4 new
# and 3 removed nets, and one neighbour whose via the router moved. No 1.0
# cell is resized or moved.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22

# The constraints take the core clock's period from HIU_CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/hiu_top.func.sdc"]
vars = { HIU_CORE_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/hiu_top.shift.sdc"]
vars = { HIU_CORE_PERIOD_PS = "952" }

# Lane views from the grade's routed lane, one corner a session
[[macro]]
name = "hiu_lane"
lef = "build/hiu_lane/views/hiu_lane.lef"
gds = "build/hiu_lane/final/hiu_lane.gds"
lib = { slow = "build/hiu_lane/views/hiu_lane_SS.lib", typical = "build/hiu_lane/views/hiu_lane_TT.lib", fast = "build/hiu_lane/views/hiu_lane_FF.lib" }
