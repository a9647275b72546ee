# hiu_top, 1.05 GHz grade: the top with its twelve hardened lanes and ten
# SRAMs
include = ["signoff/hiu_top.limits.toml", "signoff/hiu_top.common.toml"]
design = "designs/hiu_top.json"
patience = 4

# The layout tool's database is read as DEF
[files]
synth = "build/hiu_top/synth/hiu_top.v"
def = "build/hiu_top/final/hiu_top.def"
gds = "build/hiu_top/final/hiu_top.gds"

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
