# Checks that stop a layout stage

# No endpoint or register clock may go untimed. The timer writes nothing to
# the report when all is clean.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
    if {[file size $report] > 0} {
        error "unconstrained or badly clocked paths, see $report"
    }
}

# Each macro is placed and fixed, inside the core, on the manufacturing grid
# and clear of the other macros.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {round([$tech getManufacturingGrid])}]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "checks: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance is on its net, and each net's grid is
# in one piece that reaches every cell.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
    puts "checks: every supply pin connected"
}
