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
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place.v

# Placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# Congestion by a global route estimate
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/place_grt_wns.txt
report_tns -digits 1 > $reports/place_grt_tns.txt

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
