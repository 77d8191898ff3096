# BENCH-DFA 2K, the derivative for rule groups of up to 2,048 states: the engine
# partition with its pointer table in one 256x256 SRAM, laid out at 1.111 ns in build/2k.
include = "signoff/engine_2k.limits.toml"
design = "designs/engine_2k.json"

[files]
synth = "build/2k/synth/engine/netlist.v"
def = "build/2k/engine/final.def"
gds = "build/2k/engine/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/engine_2k_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/engine_2k_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb_2k/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# THE 900 MHZ ENGINE'S OUTLINE
# Every engine place of the cluster keeps the 900 MHz engine's die.
[frozen]
start = "build/engine/final.def"
keep = ["outline"]
reason = "the 2K engine takes the 900 MHz engine's place in the cluster's floorplan, so it keeps that engine's die and core; its SRAMs, channels, cells and wires are its own"

# PORT BUDGETS
# The ready inputs come from the top's station arbiters, which start from the
# engine's own registered valids, so they arrive later than the chunk fields.
[[timing.port]]
name = ["match_ready", "credit_ready"]
modes = ["func"]
input_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# A station's ready comes from both valids of its column, so the valids leave
# the larger share of that engine-to-engine path to the top.
[[timing.port]]
name = ["match_valid", "credit_valid"]
modes = ["func"]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The scan chain leaves the cluster on its west edge.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.780]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["match_valid", "credit_valid"]
modes = ["scan_shift"]
output_pct = [0.0, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out"]
modes = ["scan_shift"]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
