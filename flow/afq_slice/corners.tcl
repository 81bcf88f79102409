# Set-up shared by the slice stages from the clock tree on

# Constraints once the tree is built
# Port budgets then count from the registers' mean clock arrival. Repair
# gives every input from a neighbour, the spine or the chain a hold margin of
# input_hold_margin beyond the rest: those hops cross between branches of the
# top's H-tree, and flat timing across both levels refines the figure.
#
# The SRAM macros' inputs get macro_hold_margin on top of hold_margin: their
# write and address buses run side by side into each macro, and neighbours
# switching the same way took up to 7 ps of hold from them under the
# crosstalk bound (the specification's timing section), which the repair's
# estimate counts as ground capacitance. The margin is a hold uncertainty on
# the macros' clock pins, in the layout's constraints only.
#
# At 1 GHz the constraints' own minima already hold each input from a
# neighbouring slice for the taps' skew, and those from the spine follow
# flat timing, so the spine's inputs get no allowance of their own: padding
# them beyond need lengthened the setup paths from the spine at 850 MHz.
# The inputs from a neighbouring slice get 8 ps beyond the constraints'
# 15 ps, as the macros do, because the couplings took 5.3 ps of hold from the
# merge skid buffer's data inputs under the crosstalk bound.
set hold_margin 10
set input_hold_margin [expr {$grade eq "" ? 40 : 0}]
set slice_input_hold_margin [expr {$grade eq "" ? 0 : 23}]
set macro_hold_margin 8
proc read_tree_constraints {} {
    global input_hold_margin slice_input_hold_margin macro_hold_margin
    set ::clock_tree_built 1
    read_constraints $::slice_sdc.flow.sdc
    if {$input_hold_margin > 0} { set_neighbour_hold_allowance $input_hold_margin }
    if {$slice_input_hold_margin > 0} {
        set slice_inputs [get_ports {enq_w_* mrg_w_valid mrg_w_desc* mrg_w_round* mrg_w_pend mrg_w_prio* mrg_e_ready}]
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$slice_input_hold_margin}] $slice_inputs
    }
    set macro_clock_pins [get_pins {*u_macro/wclk *u_macro/rclk}]
    if {[llength $macro_clock_pins] != 12} {
        error "read_tree_constraints: [llength $macro_clock_pins] macro clock pins, 12 expected"
    }
    # The constraints' hold uncertainty is 8 ps; a pin's own replaces it.
    set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $macro_clock_pins
}

proc set_neighbour_hold_allowance {input_hold_margin} {
    set neighbour_inputs [get_ports {enq_w_* mrg_w_valid mrg_w_desc* mrg_w_round* mrg_w_pend mrg_w_prio* mrg_e_ready
        rst_n slice_id* rnd_adv rnd_round* rnd_quantum* csr_req csr_write csr_flow* csr_wdata* scan_in*}]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] $neighbour_inputs
}

# Timing, tree and cell figures of a stage
proc report_timing_summary {stage} {
    global reports
    set file [open $reports/${stage}_summary.txt w]
    write_scene_slacks $file
    set figures [cell_figures]
    puts $file [format "cells %d, area %.1f um2 (no macros, taps or fill), clock buffers %d" \
                    [dict get $figures cells] [dict get $figures area] [dict get $figures clock_count]]
    write_cell_figures $file $figures
    close $file
    report_clock_latency >> $reports/${stage}_summary.txt
    report_clock_skew >> $reports/${stage}_summary.txt
    report_clock_skew -hold >> $reports/${stage}_summary.txt
    set file [open $reports/${stage}_summary.txt]
    foreach line [split [read -nonewline $file] \n] { puts "$stage: $line" }
    close $file
    write_stage_checks $stage
}
