include = ["signoff/cluster.limits.toml", "signoff/cluster_bumps.toml"]
design = "design.json"
patience = 3.0

[files]
synth = "build/cluster/synth/netlist.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cluster_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/cluster_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "dfa_engine"
lef = "build/engine/views/dfa_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/views/dfa_engine_slow.lib", typical = "build/engine/views/dfa_engine_typical.lib", fast = "build/engine/views/dfa_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "u_engine*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; each chain's top segment now stands between scan_in[k] and engine k's scan input, which no function reads while scan_en is 0"

[[allow]]
what = "constant_output"
names = ["match_data[59]", "match_data[60]", "match_data[61]"]
reason = "reserved bits 61:59 of the match record, which the interface specifies as 0"
