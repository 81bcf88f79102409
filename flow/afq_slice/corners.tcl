# Set-up shared by the slice stages from the clock tree on

# Libraries of both corners
# Setup is repaired at SS and hold at FF, in one session. The macro has a
# typical view only, read into both corners and derated by the constraints.
proc read_corner_libraries {} {
    global platform
    define_corners slow fast
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    set cell_libraries {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
    foreach corner {slow fast} process {SS FF} {
        foreach vt {LVT RVT} {
            foreach name $cell_libraries {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $process]
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    }
}

proc read_corner_stage {name} {
    global build platform
    read_corner_libraries
    read_db $build/$name.odb
    source $platform/setRC.tcl
}

# Constraints once the tree is built
# Port budgets then count from the registers' mean clock arrival. Repair
# gives every input from a neighbour or the spine a hold margin of
# input_hold_margin beyond the rest: those hops cross between branches of the
# top's H-tree, and flat timing across both levels refines the figure.
set hold_margin 10
set input_hold_margin 40
proc read_tree_constraints {} {
    global input_hold_margin
    set ::clock_tree_built 1
    read_constraints constraints/afq_slice.flow.sdc
    set neighbour_inputs [get_ports {enq_w_* mrg_w_valid mrg_w_desc* mrg_w_round* mrg_w_pend mrg_w_prio* mrg_e_ready
        rst_n slice_id* rnd_adv rnd_round* rnd_quantum* csr_req csr_write csr_flow* csr_wdata*}]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] $neighbour_inputs
}

# Timing, tree and cell figures of a stage
# Hold buffers are the cells that hold repair named hold*.
proc report_timing_summary {stage} {
    global reports
    set file [open $reports/${stage}_summary.txt w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $file [format "%-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f   mean clock arrival %6.1f" $name \
                        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
                        [mean_clock_arrival clk $name]]
    }
    set cells 0
    set area 0.0
    set hold_area 0.0
    set hold_count 0
    set clock_count 0
    array set vt_count {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $master_name]} continue
        incr cells
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set area [expr {$area + $cell_area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} { incr vt_count($vt) }
        if {[string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $cell_area}]
        }
        if {[string match clkbuf* [$inst getName]]} { incr clock_count }
    }
    puts $file [format "cells %d, area %.1f um2 (no macros, taps or fill), clock buffers %d" $cells $area $clock_count]
    puts $file [format "threshold: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" $vt_count(L) $vt_count(R) $vt_count(SL) \
                    [expr {100.0 * $vt_count(SL) / $cells}]]
    puts $file [format "hold buffers %d, %.1f um2 (%.1f%% of cell area)" $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
    close $file
    report_clock_latency >> $reports/${stage}_summary.txt
    report_clock_skew >> $reports/${stage}_summary.txt
    report_clock_skew -hold >> $reports/${stage}_summary.txt
    set file [open $reports/${stage}_summary.txt]
    foreach line [split [read -nonewline $file] \n] { puts "$stage: $line" }
    close $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
