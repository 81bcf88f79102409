# Top routing: global route, repair on its estimates, antennas and detailed route

source flow/common.tcl
source flow/checks.tcl
source flow/phuket_afq/corners.tcl

read_corner_stage cts $slice_views/afq_slice
read_tree_constraints
bar_cells

# Global route
# Signals take M2 to M7, and M8 and M9 carry the supply mesh alone. Clock
# nets that reach no register or slice pin, the H-tree's trunk and branches
# and the upper levels of the register trees, stay on M6 and M7. Without
# -allow_congestion an overflow stops the stage.
set_routing_layers -signal M2-M7 -clock M6-M7

# Nets that a metal change at the register port can need stay on M2 to M5:
# the port's next-state nets, its read decode and the branch of the reset
# that reaches it, found by their function, the metal revision's nets, the
# ingress's drop count enable (the D and output nets of the count's bit 0,
# whose difference is a counted drop) and every spare group's tie and scan
# nets. A change gives such nets new pins, and the router then routes each
# changed net again whole, which must leave M6 and up as they are. In the
# derivative's first base the quantum request's next-state net ran 30 um on
# M6 and ECO 1 could not keep it. Repair can split these nets, so the rule is
# given again before each global route.
source flow/port_logic.tcl
proc keep_port_nets_low {} {
    set block [ord::get_db_block]
    set prefix [port_prefix]
    set names {}
    set decode [register_port_logic $prefix]
    foreach net [concat {*}[dict values $decode]] { lappend names [$net getName] }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set terms {}
        if {[string match "${prefix}u_reg_port.*" $name]} {
            set terms [list [$inst findITerm D]]
        } elseif {[string match "${prefix}u_revision.u_*" $name]} {
            set terms [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}]
        } elseif {[regexp "^[string map {. \\.} $prefix]u_ingress\\.dropped_count\\\\?\\\[0\\\\?\\\]" $name]} {
            set terms [list [$inst findITerm D] [$inst findITerm QN]]
        } elseif {[string match spare_*_flop $name]} {
            set terms [list [$inst findITerm D] [$inst findITerm SI] [$inst findITerm QN]]
        }
        foreach term $terms {
            if {$term eq "NULL"} continue
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
        }
    }
    set names [lsort -unique $names]
    if {[dict size $decode] < 4 || [llength $names] < 100} {
        error "route: [llength $names] register port nets, [dict size $decode] decode nets ([dict keys $decode]) found"
    }
    keep_nets_on_layers M2-M5 [get_nets $names]
    puts "route: [llength $names] register port, decode, reset, revision, drop count and spare nets kept on M2 to M5"
    puts "route: [join [lmap {kind nets} $decode {string cat $kind " " [lmap net $nets {$net getName}]}] {, }]"
}
keep_port_nets_low
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on the global routes
# At 1 GHz setup is repaired to 30 ps beyond the need, as in the slice: the
# final merge's compare lost 22 ps to switching neighbours under the
# crosstalk bound, which these routes' estimate does not see.
estimate_parasitics -global_routing
report_tap_arrivals global_route
report_timing_summary global_route
repair_global_routes [expr {$grade eq "" ? 0 : 30}]
report_timing_summary global_route_repaired

# Spacing on long nets
# Every signal net whose pins span 40 um or more, the spine's buses, the
# hops between slices and the row ends' nets among them, gets twice the
# spacing, which halves most of its coupling. Signal layers are about a
# tenth used, so the rule costs little. Every net is routed globally anew
# under it.
space_nets route 40

# At 1 GHz, nets of 10 um or more on paths with under 60 ps of setup slack
# get the same spacing, as in the slice.
if {$grade ne ""} { space_nets route_late 10 60 }
keep_port_nets_low
global_route -congestion_report_file $reports/route_congestion_spaced.rpt -verbose
estimate_parasitics -global_routing
report_tap_arrivals global_route_spaced
report_timing_summary global_route_spaced

# Antennas
check_route_antennas global

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_route_antennas detailed

write_stage route

# Routed timing
read_route_parasitics
report_tap_arrivals route
report_timing_summary route
check_constrained $reports/route_unconstrained.txt
