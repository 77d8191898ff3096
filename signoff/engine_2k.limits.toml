# BENCH-DFA 2K, the derivative for rule groups of up to 2,048 states: the
# engine partition with its pointer table in one 256x256 SRAM
# (fakeram7_256x256) and its two range banks in 256x128 SRAMs as before. The
# same kit, layers, IR share, clock and outline as the 900 MHz engine, so that
# it drops into the cluster's floorplan in that engine's place.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# For analysis, 3.5 mW a 256x128 SRAM, as the specification gives, and the
# same per bit for the 256x256 pointer table.
[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram7_256x256 = 7.0 }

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

# The 900 MHz engine's outline (85.32 x 153.63 um, 13,108 um2).
[[goal]]
figure = "die_area_um2"
max = 13200.0
