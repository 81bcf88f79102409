# afq_slice routing: global route, repair on its estimates, antennas and detailed route

source flow/common.tcl
source flow/checks.tcl
source flow/afq_slice/corners.tcl

read_corner_stage cts
read_tree_constraints
bar_cells

# Macro pin access
# The macro's pins are 24 nm squares on M4 at its edge, 24 nm from the ends
# of its own supply straps. Where an M5 track crosses a pin, the router drops
# a via into it whose M4 enclosure breaks the spacing to those straps. A V4
# blockage along the pin edge, from 28 nm outside to 60 nm inside, leaves
# the router one way in: a via on a track outside and an M4 stub.
set block [ord::get_db_block]
set v4 [[[ord::get_db] getTech] findLayer V4]
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lappend pins [$iterm getBBox]
    }
    set low [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
    set box [$inst getBBox]
    set outer [expr {round(0.028 * $unit)}]
    set inner [expr {round(0.060 * $unit)}]
    if {[[lindex $pins 0] xMin] == [$box xMin]} {
        set x0 [expr {[$box xMin] - $outer}]
        set x1 [expr {[$box xMin] + $inner}]
    } else {
        set x0 [expr {[$box xMax] - $inner}]
        set x1 [expr {[$box xMax] + $outer}]
    }
    odb::dbObstruction_create $block $v4 $x0 [expr {$low - $inner}] $x1 [expr {$high + $inner}]
}

# Global route
# Without -allow_congestion an overflow stops the stage.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on the global routes
# Setup is repaired to 30 ps beyond the need. Switching neighbours took up
# to 34 ps from the slice's longest paths (the crosstalk bound of the
# specification's timing section), which these routes' estimate does not
# see, and the estimate reads about 5 ps below sign-off's grounded figure.
estimate_parasitics -global_routing
report_timing_summary global_route
repair_global_routes 30
report_timing_summary global_route_repaired

# Spacing on late nets
# Nets of 10 um or more on paths with under 60 ps of setup slack get twice
# the spacing, and every net is routed globally anew under the rule.
space_nets route 10 60
global_route -congestion_report_file $reports/route_congestion_spaced.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route_spaced

# Antennas
check_route_antennas global

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_route_antennas detailed

write_stage route

# Routed timing
read_route_parasitics
report_timing_summary route
check_constrained $reports/route_unconstrained.txt
