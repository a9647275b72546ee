# hiu_lane, 1.2 GHz grade: the lane tile as a hardened block at an 833 ps
# core clock, in the 1.05 GHz grade's footprint
include = ["signoff/hiu_lane_1200.limits.toml", "signoff/hiu_lane.common.toml"]
design = "designs/hiu_lane_1200.json"
patience = 3

[files]
synth = "build/hiu_lane_1200/synth/hiu_lane.v"
def = "build/hiu_lane_1200/final/hiu_lane.def"
gds = "build/hiu_lane_1200/final/hiu_lane.gds"

# The constraints take the core clock's period from HIU_CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/hiu_lane.func.sdc"]
vars = { HIU_CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/hiu_lane.shift.sdc"]
vars = { HIU_CORE_PERIOD_PS = "833" }

# The 1.05 GHz grade's lane, whose outline, pins and pin order this grade
# keeps. Both grades are held to the footprint contract by
# check-footprint-lane, since the command cannot start from the contract's
# pins-only DEF (signoff/pending, footprint-frozen).
[frozen]
start = "build/hiu_lane/final/hiu_lane.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz lane takes the 1.05 GHz lane's place in the top, so its outline and pins must be the same; its cells, wires and tree are its own"

# Lane port budgets, derived in the specification: every lane port is
# registered on both sides, and the top's side takes the other 400 ps
[[timing.port]]
name = "*"
input_ns = [-0.006, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.006, 5.0]
output_ns = [0.0, 5.0]
