# Top placement: timing-driven placement, scan stitch, repair and the placed reports

source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/phuket_afq/chains.tcl

read_stage pdn
read_liberty build/afq_slice/afq_slice_slow.lib
read_constraints constraints/phuket_afq.flow.sdc
bar_cells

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

# Scan chains
# The chains add only short hops between neighbouring flops, so the placement
# stands, and the legalization below takes in the lockup latches.
stitch_top_chains clk {*u_reset_sync.meta* *u_reset_sync.q*}

# Design repair and legal placement
estimate_parasitics -placement
repair_design
legalize_placement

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
set file [open build/afq_slice/afq_slice_power.txt]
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
