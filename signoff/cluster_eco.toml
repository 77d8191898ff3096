include = ["signoff/cluster.limits.toml", "signoff/cluster_bumps.toml"]
design = "eco/design.json"
patience = 3.0

[files]
synth = "build/eco/synth/netlist.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# METAL CHANGE OF RELEASE 1.3
[frozen]
start = "build/cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "the sequence number of match_data[61:59] is built from spare cells that release 1.3 placed, so the netlist and the logic change, the three spare flip-flops join the clock tree and the top's scan segment, and the changed nets are rerouted on the metal layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# FAULTS OF THE NEW LOGIC
# Each breaks the counter in the patched copy of the RTL that the testbench reads.
[[fault]]
patch = "tests/faults/eco_count_on_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_count_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_count_port_reset.patch"
fails = "bench"
