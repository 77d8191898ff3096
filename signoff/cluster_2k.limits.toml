# BENCH-DFA 2K, the derivative for rule groups of up to 2,048 states: the
# cluster of eight 2K engines. The same kit, layers, IR share, clock, port
# delays and outline as the 900 MHz cluster, so that it drops into the chip's
# floorplan in that cluster's place.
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
period_ns = 1.111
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

# Eight engines at one byte a cycle, 8 bytes x 8 bits / 1.111 ns.
[[goal]]
figure = "bench_throughput_gbps"
min = 57.6

# The chip's supply plan for this derivative: at most 190 mW a cluster on the
# sign-off workload.
[[goal]]
figure = "power_mw"
max = 190.0

# The 900 MHz cluster's outline (363.53 x 339.39 um, 123,378 um2).
[[goal]]
figure = "die_area_um2"
max = 124000.0
