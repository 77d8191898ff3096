# BENCH-DFA 2K, the cluster of eight 2K engine partitions, built in build/2k.
include = ["signoff/cluster_2k.limits.toml", "signoff/cluster_bumps.toml"]
design = "designs/cluster_2k.json"
patience = 3.0

[files]
synth = "build/2k/cluster/synth/netlist.v"
def = "build/2k/cluster/final.def"
gds = "build/2k/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cluster_2k_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/cluster_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb_2k/models/fakeram7_256x256.v"]

[[macro]]
name = "dfa_engine"
lef = "build/2k/engine/views/dfa_engine.lef"
gds = "build/2k/engine/final.gds"
lib = { slow = "build/2k/engine/views/dfa_engine_slow.lib", typical = "build/2k/engine/views/dfa_engine_typical.lib", fast = "build/2k/engine/views/dfa_engine_fast.lib" }
report = "build/2k/signoff/engine_2k/report.json"

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "u_engine*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; each chain's top segment now stands between scan_in[k] and engine k's scan input, which no function reads while scan_en is 0"

# THE 900 MHZ CLUSTER'S FOOTPRINT
# The derivative takes the 900 MHz cluster's place in the chip's floorplan.
[frozen]
start = "build/cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 2K cluster drops into the chip's floorplan in the 900 MHz cluster's place, so it keeps that cluster's ports, pins by name, layer and place, pin order and outline; its engines, cells, wires and layers are its own"
