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
