# hiu_top: the top with its twelve hardened lanes and ten SRAMs, release 1.0
include = ["signoff/hiu_top.limits.toml", "signoff/hiu_top.common.toml"]
design = "designs/hiu_top.json"
patience = 4

# The layout tool's database is read as DEF
[files]
synth = "build/hiu_top/synth/hiu_top.v"
def = "build/hiu_top/final/hiu_top.def"
gds = "build/hiu_top/final/hiu_top.gds"
