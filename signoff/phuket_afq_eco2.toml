# Phuket-AFQ top level, revision 2 (ECO 2 on ECO 1)
# The base's limits and bumps, the patched sources and the change's own targets
include = ["signoff/phuket_afq.limits.toml", "signoff/phuket_afq.bumps.toml"]
design = "build/eco2/phuket_afq_eco2.json"

[files]
synth = "build/eco2/phuket_afq/synth.v"
def = "build/phuket_afq_eco2/final.def"
gds = "build/phuket_afq_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phuket_afq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phuket_afq.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# The eight slices are one hardened block, simulated here as their RTL.
[[macro]]
name = "afq_slice"
lef = "build/afq_slice/afq_slice.lef"
gds = "build/afq_slice/afq_slice.gds"
lib = { slow = "build/afq_slice/afq_slice_slow.lib", typical = "build/afq_slice/afq_slice_typical.lib", fast = "build/afq_slice/afq_slice_fast.lib" }

# The specification's port budgets hold in shift mode too.
[[timing.port]]
name = ["enq_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["deq_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Scan ports: in func mode scan_out leaves a latch that opens at the falling edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan enable in shift mode, from the chip's scan controller
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The reset pin is asynchronous and enters afq_sync. Mode shift leaves
# scan_en free, so its capture cycles take rst_n through the synchroniser too.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "outside reset pin, asserted at any time"


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and each row's slice chains are joined with the top's flops"

# Metal-only change on the routed base at revision 0, the masks that both
# revisions reuse. Cells, their places and the fill stay as they are. M6 and
# M7 carry the clock tree and the spine's long buses, M8 and M9 the power
# grid.
[frozen]
start = "build/phuket_afq/final.def"
keep = ["pins", "outline", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V6", "V7", "V8"]
reason = "ECO 1 and then ECO 2 are made by metal only, with spare cells, on the signed-off base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# ECO 1's nine nets and ECO 2's own 23 at most (the base has the STATUS
# address in two parts, which a spare AO21 joins), less the two nets of ID
# bit 4 that both change (specification, section ECO 2)
[[goal]]
figure = "nets_rerouted"
max = 30
