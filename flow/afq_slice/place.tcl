# afq_slice placement: global placement, scan stitch by location, timing-driven
# placement, design repair and legal placement

source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl

read_stage pdn
read_constraints constraints/afq_slice.flow.sdc
bar_cells

# First placement, for the scan order
global_placement -density 0.60

# Scan chains
# Columns of 6 um keep each hop of a chain within a few rows.
stitch_scan_chains 4 clk 6.0 ""

# Port buffers, now that the scan outputs have their drivers
buffer_ports

# Timing-driven placement from the stitched netlist
global_placement -timing_driven -incremental -density 0.60

# Design repair and legal placement
estimate_parasitics -placement
repair_design
legalize_placement

write_stage place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place.v

report_placed_timing 5

# Congestion by a global route estimate
set_routing_layers -signal M2-M6 -clock M4-M6
report_placed_congestion

# Stage checks
check_constrained $reports/place_unconstrained.txt
check_macros
check_supplies

# Functional netlist
# The scan outputs are not part of the function: this copy leaves them out,
# for the equivalence check with the RTL.
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match "scan_out*" [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place_functional.v
