# Flat timing across the top and its slices, and the slice port budgets it shows

set check_name flat-timing
source scripts/flat_design.tcl

set results $env(RESULTS)
file mkdir [file dirname $results]
set summary [open $results w]
proc say {line} {
    puts $line
    puts $::summary $line
}
set label "$check_name: $corner $mode"
say "$label: clocks $clocks, [llength [get_cells -hier -filter "is_hierarchical == false" *]] cells"

# Whole design
proc failing_endpoints {delay} {
    set ends [find_timing_paths -path_delay $delay -slack_max -0.0001 -group_path_count 1000000 -endpoint_path_count 1]
    return [llength $ends]
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_failing [failing_endpoints max]
set hold_failing [failing_endpoints min]
say [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label $setup_wns $setup_tns $setup_failing]
say [format "%s: hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label $hold_wns $hold_tns $hold_failing]

# Worst paths for the run records
foreach delay {max min} kind {setup hold} {
    report_checks -path_delay $delay -group_path_count 3 -sort_by_slack -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 1 > [file rootname $results]_$kind.rpt
}

# Paths between slices and through the spine
source scripts/flat_groups.tcl

set missing {}
foreach {group throughs} $groups {
    foreach delay {max min} kind {setup hold} {
        set worst [worst_path $delay $throughs]
        if {$worst eq ""} {
            say "$label: $kind $group: no path"
            lappend missing "$kind $group"
            continue
        }
        lassign $worst slack from to
        say [format "%s: %s %s: slack %.1f ps, %s -> %s" $label $kind $group $slack $from $to]
    }
}

# Slice port budgets as seen
# Budgets count from the mean clock arrival at the slice's own registers, as
# in the slice's constraints. An input's arrival is taken at the first cells
# behind the pin, so the channel wire counts. An output's delay is what the
# top leaves after the slice's own uncertainty: period less uncertainty less
# the required time at the pin. A hold budget is seen as the earliest arrival
# at an input, and at an output as the hold requirement less the clock and
# the uncertainty. Only the scan ports have budgets of their own in mode
# shift, and they are left out in mode func, where their paths end at
# disabled scan inputs.
set file [open [input_file SLICE_SDC_$mode]]
set slice_constraints [read $file]
close $file
set budgets {}
set uncertainty {}
foreach line [split $slice_constraints "\n"] {
    if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)} $line -> side value]} {
        dict set uncertainty $side $value
    }
    if {![regexp {^set_(input|output)_delay\s} $line]} continue
    if {![regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]\s*$} \
              $line -> direction side value patterns]} {
        error "slice constraints: cannot read '$line'"
    }
    set patterns [string trim $patterns "{}"]
    if {[string match scan_* $patterns] != ($mode eq "shift")} continue
    dict set budgets [list $direction $patterns] $side $value
}
if {[dict size $budgets] == 0 || [dict size $uncertainty] != 2} {
    error "slice constraints: no port budgets or uncertainties found"
}

# Mean clock arrival at each slice's registers, midway between early and
# late, with the macros (every cell that is no kit cell) aside. Ideal clocks
# arrive at 0, and the timer's arrival at a clock pin would then be that of
# the unbuffered clock net.
set period [get_property [get_clocks clk] period]
set sums {}
if {$clocks eq "propagated"} {
    foreach pin [all_registers -clock_pins] {
        if {![string match *_ASAP7_75t_* [get_property [get_property $pin instance] ref_name]]} continue
        set slice [lindex [split [get_full_name $pin] /] 0]
        if {$slice ni $slices} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        dict lappend sums $slice [expr {($early + $late) / 2.0}]
    }
}
set reference {}
foreach slice $slices {
    if {$clocks eq "ideal"} {
        dict set reference $slice 0.0
        continue
    }
    if {![dict exists $sums $slice]} { error "no clocked register found in $slice" }
    set times [dict get $sums $slice]
    dict set reference $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
say [format "%s: mean register clock arrival in the slices %s ps" $label \
         [join [lmap slice $slices {format %.1f [dict get $reference $slice]}] " "]]

# The budget that one slice pin sees, or "" if it is untimed
proc seen_budget {pin direction side clock} {
    global period uncertainty
    if {$direction eq "input"} {
        set times {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
            if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
            set time [get_property $load arrival_$side]
            if {[string is double -strict $time] && abs($time) < 1e9} { lappend times $time }
        }
        if {![llength $times]} { return "" }
        return [expr {[tcl::mathfunc::$side {*}$times] - $clock}]
    }
    set required [get_property $pin required_$side]
    if {![string is double -strict $required] || abs($required) > 1e9} { return "" }
    if {$side eq "max"} {
        return [expr {$period - [dict get $uncertainty setup] - ($required - $clock)}]
    }
    return [expr {$clock + [dict get $uncertainty hold] - $required}]
}

set table [open [file rootname $results]_budgets.txt w]
puts $table [format "%-8s %-4s %8s %8s  %-28s %s" direction side budget seen worst ports]
dict for {key sides} $budgets {
    lassign $key direction patterns
    dict for {side budget} $sides {
        set worst ""
        set worst_pin ""
        foreach slice $slices {
            foreach pin [slice_pins [list $slice] $patterns] {
                set seen [seen_budget $pin $direction $side [dict get $reference $slice]]
                if {$seen eq ""} continue
                if {$worst eq "" || ($side eq "max" && $seen > $worst) || ($side eq "min" && $seen < $worst)} {
                    set worst $seen
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        if {$worst eq ""} {
            say "$label: budget $direction $patterns -$side: no timed pin"
            lappend missing "budget $direction $patterns -$side"
            continue
        }
        set margin [expr {$side eq "max" ? $budget - $worst : $worst - $budget}]
        puts $table [format "%-8s %-4s %8.1f %8.1f  %-28s %s" $direction $side $budget $worst $worst_pin $patterns]
        say [format "%s: budget %s %s -%s %.0f ps, seen %.1f ps at %s, margin %.1f ps%s" $label $direction \
                 $patterns $side $budget $worst $worst_pin $margin [expr {$margin < 0 ? " (budget exceeded)" : ""}]]
    }
}
close $table

# Verdict
set faults {}
if {$setup_wns < 0} { lappend faults [format "setup WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0} { lappend faults [format "hold WNS %.1f ps" $hold_wns] }
if {[llength $missing]} { lappend faults "no path for [join $missing {, }]" }
if {[llength $faults]} {
    say "$label: fail: [join $faults {; }]"
    close $summary
    error "flat timing fails at $corner in $mode: [join $faults {; }]"
}
say "$label: pass"
close $summary
