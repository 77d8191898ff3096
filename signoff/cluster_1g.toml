# The 1 GHz grade of the cluster, with the match sequence number in its RTL, on the
# 1 GHz engine partition; built in build/1g.
include = ["signoff/cluster_1g.limits.toml", "signoff/cluster_bumps.toml"]
design = "designs/cluster_1g.json"
patience = 3.0

[files]
synth = "build/1g/cluster/synth/netlist.v"
def = "build/1g/cluster/final.def"
gds = "build/1g/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cluster_1g_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/cluster_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "dfa_engine"
lef = "build/1g/engine/views/dfa_engine.lef"
gds = "build/1g/engine/final.gds"
lib = { slow = "build/1g/engine/views/dfa_engine_slow.lib", typical = "build/1g/engine/views/dfa_engine_typical.lib", fast = "build/1g/engine/views/dfa_engine_fast.lib" }
report = "build/1g/signoff/engine_1g/report.json"

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "u_engine*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; each chain's top segment now stands between scan_in[k] and engine k's scan input, which no function reads while scan_en is 0"

# THE 900 MHZ GRADE'S FOOTPRINT
# The grade takes the 900 MHz grade's place in the chip's floorplan.
[frozen]
start = "build/cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a new base-layer revision that must keep the 900 MHz grade's ports, pins by name, layer and place, pin order and outline, so that the chip's floorplan takes it unchanged; its cells, wires and layers are its own"
