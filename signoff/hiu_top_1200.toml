# hiu_top, 1.2 GHz grade: the top synthesised and laid out for an 833 ps
# core clock in the 1.05 GHz grade's footprint, with the 1.2 GHz lanes
include = ["signoff/hiu_top_1200.limits.toml", "signoff/hiu_top.common.toml"]
design = "designs/hiu_top_1200.json"
patience = 4

# The layout tool's database is read as DEF
[files]
synth = "build/hiu_top_1200/synth/hiu_top.v"
def = "build/hiu_top_1200/final/hiu_top.def"
gds = "build/hiu_top_1200/final/hiu_top.gds"

# The 1.05 GHz grade's top, whose outline, pins and pin order this grade
# keeps. Both grades are held to the footprint contract by
# check-footprint-top, since the command cannot start from the contract's
# pins-only DEF (signoff/pending, footprint-frozen).
[frozen]
start = "build/hiu_top/final/hiu_top.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz top takes the 1.05 GHz top's place in the chip, so its outline and pins must be the same; its cells, wires and trees are its own"

# The constraints take the core clock's period from HIU_CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/hiu_top.func.sdc"]
vars = { HIU_CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/hiu_top.shift.sdc"]
vars = { HIU_CORE_PERIOD_PS = "833" }

# Lane views from the grade's routed lane, one corner a session
[[macro]]
name = "hiu_lane"
lef = "build/hiu_lane_1200/views/hiu_lane.lef"
gds = "build/hiu_lane_1200/final/hiu_lane.gds"
lib = { slow = "build/hiu_lane_1200/views/hiu_lane_SS.lib", typical = "build/hiu_lane_1200/views/hiu_lane_TT.lib", fast = "build/hiu_lane_1200/views/hiu_lane_FF.lib" }
