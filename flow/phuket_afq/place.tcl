# Top placement: timing-driven placement, spare groups, scan stitch, repair and
# the placed reports

source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/phuket_afq/chains.tcl
source flow/spares.tcl

read_stage pdn
read_liberty $slice_build/afq_slice_slow.lib
read_constraints $top_sdc.flow.sdc
bar_cells
keep_revision_cells

# Slice-to-slice links
# The enqueue, merge and scan chains cross each channel from pin to pin. The
# time of such a hop is shared out in the slices' port budgets, and the top
# puts no buffer on it.
set links 0
foreach net [[ord::get_db_block] getNets] {
    set terms [$net getITerms]
    if {[llength $terms] < 2 || [llength [$net getBTerms]]} continue
    set slice_pins 0
    foreach term $terms {
        if {[[[$term getInst] getMaster] isBlock]} { incr slice_pins }
    }
    if {$slice_pins == [llength $terms]} {
        $net setDoNotTouch 1
        incr links
    }
}
puts "links: $links slice-to-slice nets kept as they are"

# Port buffers
buffer_ports

# Timing-driven global placement
# The top's cells take under 2% of the rows, so the target density only
# bounds the clusters at the spine's ends and under each slice's south pins.
global_placement -timing_driven -density 0.60

# Spare cells
# The groups go in ahead of the scan stitch, which takes in their flops, and
# the port's groups need only the placed state register.
# The top's cells stand in the spine and the end margins, and every point
# there must lie within 20 um of a group. The spine takes one or two lines
# of groups, whichever needs fewer, kept off its centre row and the row below
# it, where the tree's branch cells go. A line at height h from the farthest
# point allows columns 2 sqrt(20^2 - h^2) apart. Each end margin beside a
# slice takes two groups, at a quarter and three quarters of its height.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set slice_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $unit}}
}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $unit}]
set core_east [expr {[$core xMax] / $unit}]
set spine_low [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[lindex $box 3] < [$core yMax] / $unit / 2 ? [lindex $box 3] : 0}}]]
set spine_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[lindex $box 1] > [$core yMax] / $unit / 2 ? [lindex $box 1] : 1e9}}]]
set row_height 0.27
set spine_rows [expr {round(($spine_high - $spine_low) / $row_height)}]
set centre_row [expr {$spine_rows / 2}]
set reach 20.0

set one_line [list [expr {$spine_low + ($centre_row + 1.5) * $row_height}]]
set two_lines [list [expr {$spine_low + 0.25 * ($spine_high - $spine_low)}] [expr {$spine_low + 0.75 * ($spine_high - $spine_low)}]]
set best_count 0
foreach lines [list $one_line $two_lines] {
    set height 0.0
    for {set index 0} {$index <= [llength $lines]} {incr index} {
        set below [expr {$index == 0 ? $spine_low : [lindex $lines [expr {$index - 1}]]}]
        set above [expr {$index == [llength $lines] ? $spine_high : [lindex $lines $index]}]
        set gap [expr {$index == 0 || $index == [llength $lines] ? $above - $below : ($above - $below) / 2}]
        set height [expr {max($height, $gap)}]
    }
    if {$height >= $reach} continue
    set pitch [expr {2 * sqrt($reach * $reach - $height * $height)}]
    set columns [expr {int(ceil(($core_east - $core_west) / $pitch))}]
    set count [expr {$columns * [llength $lines]}]
    if {$best_count == 0 || $count < $best_count} {
        set best_count $count
        set best_lines $lines
        set best_columns $columns
        set best_height $height
    }
}
set spine_points {}
set column_step [expr {($core_east - $core_west) / $best_columns}]
foreach y $best_lines {
    for {set column 0} {$column < $best_columns} {incr column} {
        lappend spine_points [list [expr {$core_west + ($column + 0.5) * $column_step}] $y]
    }
}
set margin_points {}
foreach box $slice_boxes {
    lassign $box west south east north
    foreach {edge x} [list west [expr {($core_west + $west - 1.08) / 2}] east [expr {($east + 1.08 + $core_east) / 2}]] {
        set neighbour 0
        foreach other $slice_boxes {
            if {[lindex $other 1] == $south && ($edge eq "west" && [lindex $other 2] < $west || $edge eq "east" && [lindex $other 0] > $east)} {
                set neighbour 1
            }
        }
        if {$neighbour} continue
        lappend margin_points [list $x [expr {$south + 0.25 * ($north - $south)}]] [list $x [expr {$south + 0.75 * ($north - $south)}]]
    }
}

# Two groups within 20 um of the register port's state register, which ECO 1
# changes: a group of its own beside it where the grid gives fewer. The
# groups are counted as placed, since a group steps east past a tap, and
# within 17 um, since legalization still moves the register by up to a few
# microns; in the derivative the grid's second group had ended 20.5 um away.
set revision_cells [place_revision_cells]
puts [format "spares: spine lines %d, columns %d at %.2f um, farthest height %.2f um; %d spine and %d end margin groups" \
          [llength $best_lines] $best_columns $column_step $best_height [llength $spine_points] [llength $margin_points]]
set grid_points [concat $spine_points $margin_points]
set spares [place_spare_groups spare $grid_points]
lassign [cells_centre *u_reg_port.state_q*] port_x port_y
set port_x [expr {$port_x / $unit}]
set port_y [expr {$port_y / $unit}]
set port_reach [expr {$reach - 3.0}]
set near_port 0
for {set number 0} {$number < [llength $grid_points]} {incr number} {
    lassign [cells_centre spare_${number}_*] x y
    if {hypot($x / $unit - $port_x, $y / $unit - $port_y) <= $port_reach} { incr near_port }
}
set port_points {}
for {set extra $near_port} {$extra < 2} {incr extra} {
    lappend port_points [list [expr {$port_x + 3.0 * ($extra - $near_port + 1)}] [expr {$port_y - 2 * $row_height * ($extra - $near_port + 1)}]]
}
lappend spares {*}[place_spare_groups spare $port_points [llength $grid_points]]
puts [format "spares: %d groups within %.0f um of the register port as placed, %d placed beside it" \
          $near_port $port_reach [llength $port_points]]
fix_cells $spares

# Scan chains
# The chains add only short hops between neighbouring flops, so the placement
# stands, and the legalization below takes in the lockup latches.
stitch_top_chains clk {*u_reset_sync.meta* *u_reset_sync.q*}

# Design repair
estimate_parasitics -placement
repair_design

# Legal placement, then the revision cells stay where they are
legalize_placement
fix_cells $revision_cells

write_stage place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place.v

# Placed timing at the slow corner
# The slices are timed through their slow views. Besides the worst paths,
# the spine's broadcast and report registers to and from the far slices and
# the row ends into the final merge get reports of their own.
report_placed_timing 10
proc worst_path {label args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
    if {$path eq ""} { return [format "%-34s no path" $label] }
    return [format "%-34s %7.1f  %s -> %s" $label [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set slices {}
foreach cell [get_cells -filter "ref_name == afq_slice" *] {
    regexp {u_slice_([0-9]+)$} [get_full_name $cell] -> number
    dict set slices $number [get_full_name $cell]
}
set row_length [expr {[dict size $slices] / 2}]
set row_heads [list [dict get $slices 0] [dict get $slices $row_length]]
set row_ends [list [dict get $slices [expr {$row_length - 1}]] [dict get $slices [expr {2 * $row_length - 1}]]]
set spine_report $reports/place_spine.txt
set file [open $spine_report w]
puts $file [format "%-34s %7s  %s" path "slack" "worst start -> end"]
foreach slice [lsort -dictionary [concat $row_heads $row_ends]] {
    foreach group {rnd csr} {
        puts $file [worst_path "spine to $slice ${group}_*" -to [get_pins $slice/${group}_* -filter "direction == input"]]
        puts $file [worst_path "$slice ${group}_* to spine" -from [get_pins $slice/${group}_* -filter "direction == output"]]
    }
}
foreach slice $row_ends {
    puts $file [worst_path "row end $slice to final merge" -from [get_pins $slice/mrg_e_*]]
}
puts $file [worst_path "final merge to row ends" -to [get_pins [lmap slice $row_ends {string cat $slice /mrg_e_ready}]]]
puts $file [worst_path "ingress to row heads" -to [get_pins [lmap slice $row_heads {string cat $slice /enq_w_*}]]]
puts $file [worst_path "merge hops between slices" -from [get_pins *u_slice_*/mrg_e_*] -to [get_pins *u_slice_*/mrg_w_*]]
puts $file [worst_path "merge ready hops between slices" -from [get_pins *u_slice_*/mrg_w_ready] -to [get_pins *u_slice_*/mrg_e_ready]]
puts $file [worst_path "enqueue hops between slices" -from [get_pins *u_slice_*/enq_e_*] -to [get_pins *u_slice_*/enq_w_*]]
close $file
foreach slice $row_ends {
    report_checks -path_delay max -to [get_pins $slice/rnd_* -filter "direction == input"] -digits 1 >> $spine_report
    report_checks -path_delay max -from [get_pins $slice/csr_* -filter "direction == output"] -digits 1 >> $spine_report
    report_checks -path_delay max -from [get_pins $slice/mrg_e_*] -digits 1 >> $spine_report
}

# Spine use
# Cells, taps excluded, over the free rows between the two slice rows.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set spine_low [[[$block findInst [lindex $row_heads 1]] getBBox] yMax]
set spine_high [[[$block findInst [lindex $row_heads 0]] getBBox] yMin]
set spine_cells 0.0
set outside_cells 0
set kept_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$y >= $spine_low && $y < $spine_high} {
        set spine_cells [expr {$spine_cells + [$master getArea]}]
    } else {
        incr outside_cells
    }
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            incr kept_out
            break
        }
    }
}
set spine_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
        set spine_rows [expr {$spine_rows + double([$box dx]) * [$box dy]}]
    }
}
set file [open $reports/place_spine_use.txt w]
puts $file [format "spine rows %.0f um2, cells in them %.1f um2 (%.1f%%), %d cells outside the spine, %d under keep-outs" \
                [expr {$spine_rows / $unit / $unit}] [expr {$spine_cells / $unit / $unit}] \
                [expr {100.0 * $spine_cells / $spine_rows}] $outside_cells $kept_out]
close $file

# Congestion by a global route estimate
set_routing_layers -signal M2-M7 -clock M4-M7
report_placed_congestion

# Static drop estimate
# The slices' views carry no power, so each slice is taken at the estimate
# written with its abstract. The platform gives M8 and M9 no resistance,
# which stops the analysis, so they get the extraction rules' values. The
# grid is fed from a bump array with each net's bumps 50 um apart.
set file [open $slice_build/afq_slice_power.txt]
set slice_power [string trim [read $file]]
close $file
foreach slice [get_cells -filter "ref_name == afq_slice" *] {
    set_pdnsim_inst_power -inst [get_full_name $slice] -power $slice_power
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
foreach net {VDD VSS} {
    tee -file $reports/place_drop_$net.txt [list analyze_power_grid -net $net -source_type BUMPS]
}

# Stage checks
check_constrained $reports/place_unconstrained.txt
check_macros
check_supplies
