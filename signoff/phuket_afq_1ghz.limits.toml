# Phuket-AFQ top level, 1 GHz speed grade: limits from the specification.
kind = "block"
kit = "asap7"

# Planned size is a ceiling: twice the top-level estimate of 12,000 cells.
cells = 24000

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

# The neighbours' delays are the 850 MHz grade's in ns: they do not shrink
# with this block's clock.

# West edge, from the queue manager
[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# East edge, to the transmit engine
[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# The 3% static IR budget is shared between the levels, since their drops add.
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One descriptor issued per cycle at 1 GHz, from the sustained workload
[[goal]]
figure = "bench_issue_mdps"
min = 1000.0

# West-to-east latency of a current-round descriptor into an empty FIFO, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 17

# The 850 MHz die (499.61 x 200.07 um), kept with its floorplan
[[goal]]
figure = "die_area_um2"
max = 100000
