# hiu_lane: the lane tile as a hardened block, 1.05 GHz grade
include = ["signoff/hiu_lane.limits.toml", "signoff/hiu_lane.common.toml"]
design = "designs/hiu_lane.json"
patience = 3

[files]
synth = "build/hiu_lane/synth/hiu_lane.v"
def = "build/hiu_lane/final/hiu_lane.def"
gds = "build/hiu_lane/final/hiu_lane.gds"

# The constraints take the core clock's period from HIU_CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/hiu_lane.func.sdc"]
vars = { HIU_CORE_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/hiu_lane.shift.sdc"]
vars = { HIU_CORE_PERIOD_PS = "952" }

# Lane port budgets, derived in the specification: every lane port is
# registered on both sides, and the top's side takes the other 460 ps
[[timing.port]]
name = "*"
input_ns = [-0.006, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.006, 5.0]
output_ns = [0.0, 5.0]
