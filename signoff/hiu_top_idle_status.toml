# hiu_top, release 2.3 in the 1.05 GHz grade: CONTROL.idle and ID revision 2
# (release 2.2), and whole packets on ring_out across a ring reset, made in
# spare cells and metal on the grade's routed release 2.1 top
include = ["signoff/hiu_top.limits.toml", "signoff/hiu_top.common.toml"]
design = "designs/hiu_top_idle_status.json"
patience = 4

# The patched RTL's synthesis, and the ECO's database read as DEF
[files]
synth = "build/hiu_top_idle_status/synth/hiu_top.v"
def = "build/hiu_top_idle_status/final/hiu_top.def"
gds = "build/hiu_top_idle_status/final/hiu_top.gds"

# Against the grade's release 2.1 top as make rebuilds it, which
# base/release_2_1.sha256 holds to release 2.1's DEF
[frozen]
start = "build/hiu_top/final/hiu_top.def"
keep = ["pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "releases 2.2 and 2.3 change only the masks of M1 to M5 and V1 to V4: the change connects spare cells already placed in release 2.1, and the wiring above M5, the cells, the clock tree and the pins stay release 2.1's"

# No cell is added, removed, resized or moved, and only the change's nets,
# which eco/idle_status/changes.txt names, are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 127
max = 127

# The snapshot's idle bit crosses with the rest of the held word
[[crossing]]
scheme = "qualified"
from = ["spare_r03c01_flop"]
to = ["spare_r03c00_flop"]
reason = "the idle bit of the counter and configuration sample (snapshot bit 97 in spare flop r03c01), held unchanged from before its request rises until the acknowledge returns; the ring node's copy (spare flop r03c00) takes it only on its synchronized request, with the counters"

# The constraints take the core clock's period from HIU_CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/hiu_top.func.sdc", "constraints/hiu_top_idle_status.sdc"]
vars = { HIU_CORE_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/hiu_top.shift.sdc", "constraints/hiu_top_idle_status.sdc"]
vars = { HIU_CORE_PERIOD_PS = "952" }

# Lane views from the grade's routed lane, one corner a session
[[macro]]
name = "hiu_lane"
lef = "build/hiu_lane/views/hiu_lane.lef"
gds = "build/hiu_lane/final/hiu_lane.gds"
lib = { slow = "build/hiu_lane/views/hiu_lane_SS.lib", typical = "build/hiu_lane/views/hiu_lane_TT.lib", fast = "build/hiu_lane/views/hiu_lane_FF.lib" }
