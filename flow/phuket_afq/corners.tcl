# Slow and fast corners for the top stages from the clock tree on

# The slice's views of both corners
set slice_views $slice_build

# Constraints once the tree is built
# Port budgets then count from the registers' mean clock arrival.
set hold_margin 10
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::top_sdc.flow.sdc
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
proc report_timing_summary {stage} {
    global reports
    set file [open $reports/${stage}_summary.txt w]
    write_scene_slacks $file
    set figures [cell_figures]
    puts $file [format "cells %d, area %.1f um2 (no slices, taps or fill)" [dict get $figures cells] [dict get $figures area]]
    write_cell_figures $file $figures
    close $file
    report_clock_latency -include_internal_latency >> $reports/${stage}_summary.txt
    report_clock_skew -include_internal_latency >> $reports/${stage}_summary.txt
    report_clock_skew -hold -include_internal_latency >> $reports/${stage}_summary.txt
    set file [open $reports/${stage}_summary.txt]
    puts "$stage: [join [split [string trim [read $file]] \n] "\n$stage: "]"
    close $file
    write_stage_checks $stage
}
