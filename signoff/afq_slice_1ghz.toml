# Phuket-AFQ slice partition, 1 GHz speed grade: implementation settings
# The slice module afq_slice, hardened again with the same outline, pins,
# spares and scan chains
include = "signoff/afq_slice_1ghz.limits.toml"
design = "designs/afq_slice_1ghz.json"

[files]
synth = "build/afq_slice_1ghz/synth.v"
def = "build/afq_slice_1ghz/final.def"
gds = "build/afq_slice_1ghz/afq_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/afq_slice_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afq_slice_1ghz.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# Port budgets of the slice at 1 GHz, as in its constraints. Across a hop
# between neighbours the sender's output maximum and the receiver's input
# maximum add up to the period less the setup uncertainty plus at least
# 50 ps (600 + 500, 760 + 300 and 550 + 500 ps leave 135, 95 and 85 ps).
# Outputs to a neighbour hold 10 ps past the clock and inputs from one are
# held from 15 ps before it, which leaves 25 ps for the taps' skew.
[[timing.port]]
name = ["mrg_w_*"]
input_ns = [-0.015, 0.300]
output_ns = [-0.01, 0.550]

[[timing.port]]
name = ["enq_w_*"]
input_ns = [-0.015, 0.500]

[[timing.port]]
name = ["enq_e_*"]
output_ns = [-0.01, 0.600]

[[timing.port]]
name = ["mrg_e_*"]
input_ns = [-0.015, 0.500]
output_ns = [-0.01, 0.760]

# South edge, to and from the spine registers; outputs hold 20 ps past the
# clock.
[[timing.port]]
name = ["rst_n", "slice_id*", "rnd_*", "csr_*", "init_done"]
input_ns = [0.010, 0.680]
output_ns = [-0.02, 0.700]

# Scan ports: in func mode scan_out leaves a latch that opens at the falling edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.300]

# In shift mode scan_in follows the neighbour's lockup latch, after the
# falling edge, but a row head's comes from the top's port and may be
# 20 ps early. 4.6 + 5.5 ns leave the hop 135 ps.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.02, 5.5]
output_ns = [-0.1, 4.6]

# Scan enable in shift mode: the top's port budget and 1 ns for its spine
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops, chains and lockup latches are added in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain"
