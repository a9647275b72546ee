# hiu_top: the top with its twelve hardened lanes and ten SRAMs
include = "signoff/hiu_top.limits.toml"
design = "designs/hiu_top.json"
patience = 4

# The layout tool's database is read as DEF
[files]
synth = "build/hiu_top/synth/hiu_top.v"
def = "build/hiu_top/final/hiu_top.def"
gds = "build/hiu_top/final/hiu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiu_top.shift.sdc"]

# Lane views from the lane's routed database, one corner a session
[[macro]]
name = "hiu_lane"
lef = "build/hiu_lane/views/hiu_lane.lef"
gds = "build/hiu_lane/final/hiu_lane.gds"
lib = { slow = "build/hiu_lane/views/hiu_lane_SS.lib", typical = "build/hiu_lane/views/hiu_lane_TT.lib", fast = "build/hiu_lane/views/hiu_lane_FF.lib" }

# The kit's SRAM has a typical Liberty only and no layout
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, "g_lane[0].u_lane/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the ring's lockup latch are put in by the layout flow after synthesis; the latch rewires lane 0's first chain input, which the lane reads only while scan_en is 1"

# Crossings between core_clk and ring_clk, and the raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_reset_sync.sync_first_q"]
reason = "the core reset pin, synchronized by two flops before any other logic sees it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_reset_sync.sync_first_q"]
reason = "the ring reset pin, synchronized by two flops before any other logic sees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.config_ask_q", "u_core_config.offer_acknowledge_q", "u_core_config.snapshot_request_q", "u_ring_node.offer_request_q", "u_ring_node.restore_pending_q", "u_ring_node.snapshot_acknowledge_q"]
reason = "the request and acknowledge levels of the configuration and counter handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.snapshot_q"]
to = ["u_ring_node.control_q", "u_ring_node.registers_q"]
reason = "the counter and configuration sample, held unchanged from before its request rises until the acknowledge returns; the ring takes it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.offer_data_q"]
to = ["u_core_config.config_q"]
reason = "the configuration word, held unchanged from before its request rises until the acknowledge returns; the core takes it only on its synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_lockup_ring"]
to = ["g_lane[*].u_lane.scan_in"]
reason = "the scan path from the ring node's flops into lane 0's chain through a lockup latch; the lane reads scan_in only while scan_en is 1, in shift mode, where both clocks are the tester's"

[[allow]]
what = "latch"
names = ["scan_lockup_ring"]
reason = "lockup latch on ring_clk between the ring node's flops and the lane chains of scan chain 0, open while ring_clk is low"

[[allow]]
what = "constant_output"
names = [
    "hit_data[103]", "hit_data[104]", "hit_data[105]", "hit_data[106]", "hit_data[107]",
    "hit_data[108]", "hit_data[109]", "hit_data[110]", "hit_data[111]", "hit_data[112]",
    "hit_data[113]", "hit_data[114]", "hit_data[115]", "hit_data[116]", "hit_data[117]",
    "hit_data[118]", "hit_data[119]", "hit_data[120]", "hit_data[121]", "hit_data[122]",
    "hit_data[123]", "hit_data[124]", "hit_data[125]", "hit_data[126]", "hit_data[127]",
]
reason = "bits 127:103 of a hit record are zero, as Gorlitz-HIU interface, section Hit record, states"

# Scan chain ends in functional mode carry the link budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]

# Shift mode: chain ends at half the shift period, the other ports at their
# functional budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Feed points for the chip's bumps: a 50 um grid in both directions, centred
# on the die, each point moved onto the nearest M9 strap of its rail (VDD at
# x = 8.28 + 21.6 k um, VSS at x = 5.08 + 21.6 k um)
[power]
sources.VDD = [
    ["M9", 29.88, 30.41], ["M9", 94.68, 30.41], ["M9", 137.88, 30.41], ["M9", 181.08, 30.41], ["M9", 245.88, 30.41], ["M9", 289.08, 30.41], ["M9", 332.28, 30.41], ["M9", 375.48, 30.41], ["M9", 440.28, 30.41], ["M9", 483.48, 30.41],
    ["M9", 29.88, 80.41], ["M9", 94.68, 80.41], ["M9", 137.88, 80.41], ["M9", 181.08, 80.41], ["M9", 245.88, 80.41], ["M9", 289.08, 80.41], ["M9", 332.28, 80.41], ["M9", 375.48, 80.41], ["M9", 440.28, 80.41], ["M9", 483.48, 80.41],
    ["M9", 29.88, 130.41], ["M9", 94.68, 130.41], ["M9", 137.88, 130.41], ["M9", 181.08, 130.41], ["M9", 245.88, 130.41], ["M9", 289.08, 130.41], ["M9", 332.28, 130.41], ["M9", 375.48, 130.41], ["M9", 440.28, 130.41], ["M9", 483.48, 130.41],
    ["M9", 29.88, 180.41], ["M9", 94.68, 180.41], ["M9", 137.88, 180.41], ["M9", 181.08, 180.41], ["M9", 245.88, 180.41], ["M9", 289.08, 180.41], ["M9", 332.28, 180.41], ["M9", 375.48, 180.41], ["M9", 440.28, 180.41], ["M9", 483.48, 180.41],
    ["M9", 29.88, 230.41], ["M9", 94.68, 230.41], ["M9", 137.88, 230.41], ["M9", 181.08, 230.41], ["M9", 245.88, 230.41], ["M9", 289.08, 230.41], ["M9", 332.28, 230.41], ["M9", 375.48, 230.41], ["M9", 440.28, 230.41], ["M9", 483.48, 230.41],
]
sources.VSS = [
    ["M9", 26.68, 30.41], ["M9", 91.48, 30.41], ["M9", 134.68, 30.41], ["M9", 177.88, 30.41], ["M9", 242.68, 30.41], ["M9", 285.88, 30.41], ["M9", 329.08, 30.41], ["M9", 393.88, 30.41], ["M9", 437.08, 30.41], ["M9", 480.28, 30.41],
    ["M9", 26.68, 80.41], ["M9", 91.48, 80.41], ["M9", 134.68, 80.41], ["M9", 177.88, 80.41], ["M9", 242.68, 80.41], ["M9", 285.88, 80.41], ["M9", 329.08, 80.41], ["M9", 393.88, 80.41], ["M9", 437.08, 80.41], ["M9", 480.28, 80.41],
    ["M9", 26.68, 130.41], ["M9", 91.48, 130.41], ["M9", 134.68, 130.41], ["M9", 177.88, 130.41], ["M9", 242.68, 130.41], ["M9", 285.88, 130.41], ["M9", 329.08, 130.41], ["M9", 393.88, 130.41], ["M9", 437.08, 130.41], ["M9", 480.28, 130.41],
    ["M9", 26.68, 180.41], ["M9", 91.48, 180.41], ["M9", 134.68, 180.41], ["M9", 177.88, 180.41], ["M9", 242.68, 180.41], ["M9", 285.88, 180.41], ["M9", 329.08, 180.41], ["M9", 393.88, 180.41], ["M9", 437.08, 180.41], ["M9", 480.28, 180.41],
    ["M9", 26.68, 230.41], ["M9", 91.48, 230.41], ["M9", 134.68, 230.41], ["M9", 177.88, 230.41], ["M9", 242.68, 230.41], ["M9", 285.88, 230.41], ["M9", 329.08, 230.41], ["M9", 393.88, 230.41], ["M9", 437.08, 230.41], ["M9", 480.28, 230.41],
]
