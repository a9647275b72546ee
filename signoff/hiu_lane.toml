# hiu_lane: the lane tile as a hardened block
include = "signoff/hiu_lane.limits.toml"
design = "designs/hiu_lane.json"
patience = 3

[files]
synth = "build/hiu_lane/synth/hiu_lane.v"
def = "build/hiu_lane/final/hiu_lane.def"
gds = "build/hiu_lane/final/hiu_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiu_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[allow]]
what = "constant_output"
names = ["ret_data[112]", "ret_data[113]", "ret_data[114]", "ret_data[115]", "ret_data[116]", "ret_data[117]", "ret_data[118]", "ret_data[119]", "ret_data[120]", "ret_data[121]", "ret_data[122]", "ret_data[123]", "ret_data[124]", "ret_data[125]", "ret_data[126]", "ret_data[127]"]
reason = "bits 127:112 of the state word are zero by its format; the link keeps the SRAM's 128-bit word"

[[allow]]
what = "unread_input"
names = ["cfg_tolerance[31]"]
reason = "the tolerance is compared as a magnitude, so its sign bit has no effect"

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
