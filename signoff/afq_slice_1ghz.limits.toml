# Phuket-AFQ slice partition, 1 GHz speed grade: limits from the specification.
kind = "block"
kit = "asap7"

# Planned size is a ceiling: twice the slice estimate of 22,000 cells.
cells = 44000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The 3% static IR budget is shared between the levels, since their drops add.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM taken at 2 mW for the drop, as the specification states
[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# The 850 MHz slice's outline (111.94 x 75.60 um), kept so that the top's
# floorplan carries over
[[goal]]
figure = "die_area_um2"
max = 8500
