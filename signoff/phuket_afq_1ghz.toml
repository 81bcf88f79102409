# Phuket-AFQ top level, 1 GHz speed grade: implementation settings
# Revision 1 (the patched sources of ECO 1) over eight copies of the 1 GHz
# slice, with the 850 MHz die and floorplan and its own bumps
include = ["signoff/phuket_afq_1ghz.limits.toml", "signoff/phuket_afq_1ghz.bumps.toml"]
design = "designs/phuket_afq_1ghz.json"

[files]
synth = "build/phuket_afq_1ghz/synth.v"
def = "build/phuket_afq_1ghz/final.def"
gds = "build/phuket_afq_1ghz/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phuket_afq_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phuket_afq_1ghz.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# The eight slices are one hardened block, simulated here as their RTL: the
# 1 GHz slice, whose own sign-off is that of afq_slice_1ghz.
[[macro]]
name = "afq_slice"
lef = "build/afq_slice_1ghz/afq_slice.lef"
gds = "build/afq_slice_1ghz/afq_slice.gds"
lib = { slow = "build/afq_slice_1ghz/afq_slice_slow.lib", typical = "build/afq_slice_1ghz/afq_slice_typical.lib", fast = "build/afq_slice_1ghz/afq_slice_fast.lib" }
report = "build/signoff/afq_slice_1ghz/report.json"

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
