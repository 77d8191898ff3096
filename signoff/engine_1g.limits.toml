# The 1 GHz speed grade of the engine partition: the same block, kit,
# layers, IR share and outline as the 900 MHz grade, at a 1.000 ns period.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.5 }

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

# The speed grade drops into the chip's floorplan in place of the 900 MHz
# grade, so it keeps that grade's outline (85.32 x 153.63 um, 13,108 um2).
[[goal]]
figure = "die_area_um2"
max = 13200.0
