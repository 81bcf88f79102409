# Clock targets across both levels, timed flat

set check_name clock-checks
if {$env(CLOCKS) ne "propagated"} {
    error "clocks are ideal, so there is no tree to measure"
}
source scripts/flat_design.tcl

# Limits (ps)
set skew_limit 100.0
set insertion_limit 595.0
set tap_limit 25.0

set label "$check_name: $corner"
set faults {}
proc verdict {target ok detail} {
    global label faults
    puts "$label: [expr {$ok ? "pass" : "fail"}] $target: $detail"
    if {!$ok} { lappend faults $target }
}

# Register clock arrivals
# Each register's arrival is taken midway between its early and late
# arrival, so that the on-chip derates do not count as skew. Insertion delay
# takes the late arrival. Latches count as registers, clock gates do not, and
# the SRAM macros, which the timer lists among the registers, are set aside
# as every cell that is no kit cell.
set arrivals {}
set unclocked {}
set macro_pins 0
foreach pin [all_registers -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_property $pin instance] ref_name]]} {
        incr macro_pins
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $late]
}
verdict clocked_registers [expr {[llength $unclocked] == 0 && [llength $arrivals] > 0}] \
    [string trim "[llength $arrivals] register clock pins with an arrival, $macro_pins macro clock pins aside, [llength $unclocked] without [lrange $unclocked 0 2]"]
if {![llength $arrivals]} {
    error "no register has a clock arrival"
}

set by_middle [lsort -real -index 1 $arrivals]
lassign [lindex $by_middle 0] earliest_pin earliest
lassign [lindex $by_middle end] latest_pin latest
set skew [expr {$latest - $earliest}]
verdict skew [expr {$skew <= $skew_limit}] [format "%.1f ps, %s at %.1f ps to %s at %.1f ps (at most %.0f)" \
    $skew $earliest_pin $earliest $latest_pin $latest $skew_limit]

lassign [lindex [lsort -real -index 2 $arrivals] end] slowest_pin slowest_middle insertion
verdict insertion_delay [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps at %s, late arrival (at most %.0f)" $insertion $slowest_pin $insertion_limit]

# Each level alone, for the record
foreach level {top slices} {
    set times {}
    foreach entry $arrivals {
        set inside [expr {[lindex [split [lindex $entry 0] /] 0] in $slices}]
        if {($level eq "slices") == $inside} { lappend times [lindex $entry 1] }
    }
    if {![llength $times]} {
        verdict ${level}_registers 0 "no register found"
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%s: info %s: %d registers, arrivals %.1f to %.1f ps, spread %.1f ps" \
              $label $level [llength $times] $low $high [expr {$high - $low}]]
}

# H-tree taps
# A tap's arrival is taken at the cells that the slice's clock pin drives,
# which is the same wire in every slice, so only the top's tree differs.
set taps {}
foreach slice $slices {
    set times {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $slice/clk]] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
        set early [get_property $load arrival_min_rise]
        set late [get_property $load arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e9} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} {
        verdict tap_$slice 0 "no clocked cell behind $slice/clk"
        continue
    }
    dict set taps $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
if {[dict size $taps] == [llength $slices]} {
    set values [dict values $taps]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set detail [format "%.1f ps (%s)" $spread [join [lmap {slice time} $taps {format "%s %.1f" $slice $time}] ", "]]
    if {$corner eq "slow"} {
        verdict tap_spread [expr {$spread <= $tap_limit}] "$detail (at most [format %.0f $tap_limit] at SS)"
    } else {
        puts "$label: info tap_spread: $detail"
    }
}

if {[llength $faults]} {
    puts "$label: fail: [join $faults {, }]"
    error "clock targets missed at $corner: [join $faults {, }]"
}
puts "$label: pass"
