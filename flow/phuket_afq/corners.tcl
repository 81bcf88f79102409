# Slow and fast corners for the top stages from the clock tree on

# Libraries of both corners, with the slice's view of each
# Setup is repaired at SS and hold at FF, in one session.
set slice_views build/afq_slice
proc read_corner_libraries {} {
    global platform slice_views
    define_corners slow fast
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $slice_views/afq_slice.lef
    set cell_libraries {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
    foreach corner {slow fast} process {SS FF} {
        foreach vt {LVT RVT} {
            foreach name $cell_libraries {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $process]
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
        read_liberty -corner $corner $slice_views/afq_slice_$corner.lib
    }
}

proc read_corner_stage {name} {
    global build platform
    read_corner_libraries
    read_db $build/$name.odb
    source $platform/setRC.tcl
}

# Constraints once the tree is built
# Port budgets then count from the registers' mean clock arrival.
set hold_margin 10
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints constraints/phuket_afq.flow.sdc
}

# Clock arrival at a pin
# The rising edge's early and late arrival at one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        lassign [clock_arrival $pin $corner] early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Insertion delay of the slice
# The rising edge's max_clock_tree_path at the clock pin, from a Liberty
# view: a scalar, or a table over the input slew, read at the given slew.
proc slice_insertion {liberty slew} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set pin [string range $text [string first {pin("clk")} $text] end]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $pin -> template values]} {
        error "$liberty gives the clock pin no max_clock_tree_path"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} { return [lindex $values 0] }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $at end] -> slews]} {
        error "$liberty has no template $template"
    }
    set slews [split [string map {" " ""} $slews] ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {double($slew - $low) / ($high - $low)}]
    return [expr {[lindex $values [expr {$index - 1}]] + $share * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}]
}

proc slice_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == afq_slice" *] -filter "name == clk"]
}

# Arrival of the H-tree at the slice clock pins
# Each tap's rising edge, early and late, at every corner, and the spread of
# the late arrivals over the eight taps. The top's registers follow, by the
# midpoint of their early and late arrivals.
proc report_tap_arrivals {stage} {
    global reports
    set file [open $reports/${stage}_taps.txt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set late {}
        foreach pin [slice_clock_pins] {
            lassign [clock_arrival $pin $corner] early max
            puts $file [format "%-5s %-14s early %7.1f  late %7.1f" $corner [get_full_name $pin] $early $max]
            lappend late $max
        }
        set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
        puts $file [format "%-5s taps from %.1f to %.1f ps, spread %.1f ps" $corner \
                        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $spread]
    }
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set arrivals {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            lassign [clock_arrival $pin $corner] early late
            lappend arrivals [expr {($early + $late) / 2}]
        }
        set arrivals [lsort -real $arrivals]
        puts $file [format "%-5s registers (%d) from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $corner \
                        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
                        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    close $file
    set file [open $reports/${stage}_taps.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        if {[string match *spread* $line]} { puts "$stage: $line" }
    }
    close $file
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
    }
    puts $file [format "cells %d, area %.1f um2 (no slices, taps or fill)" $cells $area]
    puts $file [format "threshold: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" $vt_count(L) $vt_count(R) $vt_count(SL) \
                    [expr {100.0 * $vt_count(SL) / $cells}]]
    puts $file [format "hold buffers %d, %.1f um2 (%.1f%% of cell area)" $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
    close $file
    report_clock_latency -include_internal_latency >> $reports/${stage}_summary.txt
    report_clock_skew -include_internal_latency >> $reports/${stage}_summary.txt
    report_clock_skew -hold -include_internal_latency >> $reports/${stage}_summary.txt
    set file [open $reports/${stage}_summary.txt]
    puts "$stage: [join [split [string trim [read $file]] \n] "\n$stage: "]"
    close $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
