# The 1 GHz speed grade of the cluster: the same block, kit, layers, IR
# share, port delays and outline as the 900 MHz grade, at a 1.000 ns period.
# The external port delays stay as the 900 MHz grade gives them in ps: the
# wires to the adjacent cluster, the packet buffer and the aggregator do not
# shorten with the clock.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["match_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Eight engines at one byte a cycle, 8 bytes x 8 bits / 1.000 ns.
[[goal]]
figure = "bench_throughput_gbps"
min = 64.0

# The chip's supply plan was made for four 900 MHz clusters: at most the
# 900 MHz grade's 173.97 mW a cluster on the sign-off workload.
[[goal]]
figure = "power_mw"
max = 173.97

# The chip's floorplan keeps the 900 MHz grade's outline (363.53 x 339.39 um,
# 123,378 um2).
[[goal]]
figure = "die_area_um2"
max = 124000.0
