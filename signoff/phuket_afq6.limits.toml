# Phuket-AFQ six-slice derivative, top level: limits from the specification.
kind = "block"
kit = "asap7"

# Planned size is a ceiling: twice the top-level estimate of 12,000 cells,
# which the six-slice top does not exceed.
cells = 24000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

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

# One descriptor issued per cycle at 850 MHz, from the sustained workload
[[goal]]
figure = "bench_issue_mdps"
min = 850.0

# West-to-east latency of a current-round descriptor into an empty FIFO, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 17

# Outline: six slices at 54% utilization in two rows of three, 10 um
# channels and margins, and a spine sized by what it carries, at most
# 29.16 um (at most 377.30 x 190.62 um, about 2.0:1; the 2.5:1 of the eight-slice
# outline belongs to rows of four)
[[goal]]
figure = "die_area_um2"
max = 72000
