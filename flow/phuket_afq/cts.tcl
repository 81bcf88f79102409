# Top clock: H-tree, register trees and post-tree repair at both corners

source flow/common.tcl
source flow/checks.tcl
source flow/phuket_afq/corners.tcl

read_corner_stage place $slice_views/afq_slice
read_constraints $top_sdc.flow.sdc
bar_cells

# H-tree
source flow/phuket_afq/htree.tcl

# Register trees
# The tree builder takes only the column nodes' register nets and leaves the
# H-tree above them as it is. Clock wires are estimated on M6, where the
# branches run.
set_wire_rc -clock -layer M6
clock_tree_synthesis -clk_nets $register_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 30
report_cts -out_file $reports/cts_tree.txt

# Register trees to the slices' clock
# The tree builder balances each column's registers among themselves only,
# and not against the slices' registers behind the taps. Each register tree
# therefore gets buffers at its root until its registers' mean arrival at
# SS reaches the mean tap arrival plus the slice's insertion delay, the
# latest register behind its clock pin as its slow view gives it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_slew [tcl::mathfunc::max {*}[lmap pin [slice_clock_pins] {get_property $pin slew_max_rise}]]
set insertion [slice_insertion $slice_views/afq_slice_slow.lib $tap_slew]
set target [expr {[mean_arrival [slice_clock_pins] slow] + $insertion}]
puts [format "cts: slice insertion %.1f ps at a tap slew of %.1f ps, registers aimed at %.1f ps" $insertion $tap_slew $target]

# Delay buffers
# They go in as BUFx4 at the column node, and the last is then sized to come
# nearest to the aim.
set delay_cell BUFx4_ASAP7_75t_L
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
dict for {column pins} $column_registers {
    set pins [get_pins $pins]
    set node [lmap value [[$block findInst clock_column_root_$column] getLocation] {expr {double($value) / $unit}}]
    set step 20.0
    set last ""
    while 1 {
        set arrival [mean_arrival $pins slow]
        if {$target - $arrival < $step / 2} break
        set last [insert_buffer -net clock_column_$column -buffer_cell $delay_cell -location $node \
                      -buffer_name clock_delay_buffer_${column}_ -net_name clock_delay_${column}_]
        estimate_parasitics -placement
        set step [expr {[mean_arrival $pins slow] - $arrival}]
    }
    if {$last ne ""} {
        set best [list [expr {abs($target - [mean_arrival $pins slow])}] $delay_cell]
        foreach cell $trim_cells {
            replace_cell $last $cell
            estimate_parasitics -placement
            set gap [expr {abs($target - [mean_arrival $pins slow])}]
            if {$gap < [lindex $best 0]} { set best [list $gap $cell] }
        }
        replace_cell $last [lindex $best 1]
        estimate_parasitics -placement
    }
    puts [format "cts: column %d, %d registers at %.1f ps behind %d delay buffers" $column [llength $pins] \
              [mean_arrival $pins slow] [llength [get_cells -quiet clock_delay_buffer_${column}_*]]]
}
set_dont_touch [get_cells {clock_column_root_* clock_delay_buffer_*}]

# Port budgets against the built tree
read_tree_constraints
estimate_parasitics -placement
report_tap_arrivals cts_tree
report_timing_summary cts_tree

# Repair at both corners
repair_both_corners

legalize_placement

write_stage cts

# Post-repair timing
estimate_parasitics -placement
report_tap_arrivals cts
report_timing_summary cts
check_constrained $reports/cts_unconstrained.txt
