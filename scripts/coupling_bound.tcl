# Crosstalk bound: timing with each coupling capacitance grounded with a
# Miller factor, at one level (LEVEL = afq_slice, phuket_afq, phuket_afq6 or
# flat), corner and mode
# Setup is judged at the slow corner with factor 2 (every neighbour switching
# against the victim) and hold at the fast corner with factor 0 (every
# neighbour switching with it); the specification's timing section derives
# both. COUPLING = 1 gives the grounded figures beside them and judges
# nothing.

set check_name coupling-bound
set level $env(DESIGN_LEVEL)
set corner $env(CORNER)
set bound [dict get {slow 2 fast 0} $corner]
if {![info exists env(COUPLING)] || $env(COUPLING) ni [list 1 $bound]} {
    error "COUPLING must be $bound (the bound at $corner) or 1 (grounded)"
}
set coupling $env(COUPLING)
if {$level eq "flat"} {
    source scripts/flat_design.tcl
} else {
    source scripts/level_design.tcl
}
set delay [dict get {slow max fast min} $corner]
set side [dict get {max setup min hold} $delay]

set results $env(RESULTS)
file mkdir [file dirname $results]
set summary [open $results w]
proc say {line} {
    puts $line
    puts $::summary $line
}
set label "$check_name: $level $corner $mode coupling x$coupling"

set wns [worst_slack -$delay]
set tns [total_negative_slack -$delay]
set ends [find_timing_paths -path_delay $delay -slack_max -0.0001 -group_path_count 1000000 -endpoint_path_count 1]
say [format "%s: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label $side $wns $tns [llength $ends]]

# The worst endpoints, for the comparison with the grounded figures
set table [open [file rootname $results]_ends.txt w]
foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    puts $table [format "%.2f %s %s" [get_property $path slack] \
                     [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $table
report_checks -path_delay $delay -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1 > [file rootname $results]_$side.rpt

# Paths between slices and through the spine, in flat timing
set missing {}
if {$level eq "flat"} {
    source scripts/flat_groups.tcl
    foreach {group throughs} $groups {
        set worst [worst_path $delay $throughs]
        if {$worst eq ""} {
            say "$label: $side $group: no path"
            lappend missing "$side $group"
            continue
        }
        lassign $worst slack from to
        say [format "%s: %s %s: slack %.1f ps, %s -> %s" $label $side $group $slack $from $to]
    }
}

if {[llength $missing]} {
    say "$label: fail: no path for [join $missing {, }]"
    close $summary
    error "crosstalk bound: no path for [join $missing {, }]"
}
if {$coupling != $bound} {
    say "$label: grounded reference, not judged"
} elseif {$wns < 0} {
    say [format "%s: fail: %s WNS %.1f ps under the bound" $label $side $wns]
    close $summary
    error "crosstalk bound fails: $level $corner $mode $side WNS [format %.1f $wns] ps"
} else {
    say "$label: pass"
}
close $summary
