# phuket_afq routing: global route, repair on its estimates, antennas and detailed route

source flow/common.tcl
source flow/checks.tcl
source flow/phuket_afq/corners.tcl

read_corner_stage cts
read_tree_constraints
bar_cells

# Global route
# Signals take M2 to M7, and M8 and M9 carry the supply mesh alone. Clock
# nets that reach no register or slice pin, the H-tree's trunk and branches
# and the upper levels of the register trees, stay on M6 and M7. Without
# -allow_congestion an overflow stops the stage.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_tap_arrivals global_route
report_timing_summary global_route
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_summary global_route_repaired

# Antennas
# The technology LEF has no antenna rules and the library no diode cell, so
# the check stands alone here and is expected to find nothing.
set antenna_count [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antenna_count antenna violations on the global routes"

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna_count [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antenna_count antenna violations on the detailed routes"

write_stage route

# Routed timing
# Extraction comes after the database is written, since it drops the
# router's patches. ASAP7 has one set of extraction rules, so both corners
# read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
}
report_tap_arrivals route
report_timing_summary route
check_constrained $reports/route_unconstrained.txt
