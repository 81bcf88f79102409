# afq_slice placement: global placement, spare groups, scan stitch by location,
# timing-driven placement, design repair and legal placement

source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/spares.tcl

read_stage pdn
read_constraints $slice_sdc.flow.sdc
bar_cells

# First placement, for the scan order
global_placement -density 0.60

# Spare cells
# The groups go in ahead of the scan stitch, which takes in their flops.
# About 1% of the slice's cells, in 22 groups: two lines of eight under the
# SRAMs and two groups in each channel between them, which puts every point
# of the rows within 13 um of a group.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $unit}]
set core_east [expr {[$core xMax] / $unit}]
set core_south [expr {[$core yMin] / $unit}]
set macro_boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $unit}}
}]]
set halo 2.0
set macro_south [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set macro_north [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set lower_top [expr {$macro_south - $halo}]
set spare_points {}
set columns 8
set column_step [expr {($core_east - $core_west) / $columns}]
foreach fraction {0.25 0.75} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend spare_points [list [expr {$core_west + ($column + 0.5) * $column_step}] \
                                  [expr {$core_south + $fraction * ($lower_top - $core_south)}]]
    }
}
foreach west_box [lrange $macro_boxes 0 end-1] east_box [lrange $macro_boxes 1 end] {
    set gap_west [expr {[lindex $west_box 2] + $halo}]
    set gap_east [expr {[lindex $east_box 0] - $halo}]
    if {$gap_east - $gap_west < 5.0} continue
    foreach fraction {0.25 0.75} {
        lappend spare_points [list [expr {($gap_west + $gap_east) / 2}] \
                                  [expr {$macro_south + $fraction * ($macro_north - $macro_south)}]]
    }
}
puts [format "spares: %d groups, lines at a quarter and three quarters of %.2f um under the SRAMs, columns %.2f um apart" \
          [llength $spare_points] [expr {$lower_top - $core_south}] $column_step]
set spares [place_spare_groups spare $spare_points]
fix_cells $spares

# Scan chains
# Columns of 6 um keep each hop of a chain within a few rows.
stitch_scan_chains 4 clk 6.0 ""

# Port buffers, now that the scan outputs have their drivers
# An output drives the next slice's input across the channel, and the
# slice's constraints take every input as driven by a BUFx4, so that is the
# output buffer. The input buffers are the smallest that serve.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Timing-driven placement from the stitched netlist
global_placement -timing_driven -incremental -density 0.60

# Design repair
estimate_parasitics -placement
repair_design

# Legal placement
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
