# The 1 GHz grade of the engine partition: the same RTL as the 900 MHz grade, laid out
# again at a 1.000 ns period in build/1g.
include = "signoff/engine_1g.limits.toml"
design = "designs/engine_1g.json"

[files]
synth = "build/1g/synth/engine/netlist.v"
def = "build/1g/engine/final.def"
gds = "build/1g/engine/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/engine_1g_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/engine_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# THE 900 MHZ GRADE'S OUTLINE
# All eight places of the cluster keep the 900 MHz engine's outline and ports.
[frozen]
start = "build/engine/final.def"
keep = ["ports", "outline"]
reason = "the 1 GHz engine is laid out anew on the 900 MHz grade's die and core, with the same ports; its pins may move where its stations need them"

# PORT BUDGETS
# The 900 MHz grade's budgets scaled with the period, but for scan_out, whose
# wire to the west edge keeps its length, and 20 ps of the valid-to-ready path
# moved from the valids to the readies, where the engine's logic is.
# The ready inputs come from the top's station arbiters, which start from the
# engine's own registered valids, so they arrive later than the chunk fields.
[[timing.port]]
name = ["match_ready", "credit_ready"]
modes = ["func"]
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# A station's ready comes from both valids of its column, so the valids leave
# the larger share of that engine-to-engine path to the top.
[[timing.port]]
name = ["match_valid", "credit_valid"]
modes = ["func"]
output_ns = [0.0, 0.785]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The scan chain leaves the cluster on its west edge.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.730]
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
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
