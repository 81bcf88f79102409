# Spare cell targets of a placed level, for the floorplan checks
# The caller reads the layout and defines verdict and um.

# Rows of a simple table in the specification, found by its header line
# Columns are cut where the rule of = signs above the header breaks, and the
# last one runs on to the end of the line. Literal quotes are dropped.
proc spec_table {spec header_pattern columns} {
    set channel [open $spec]
    set lines [split [read $channel] "\n"]
    close $channel
    set header [lsearch -regexp $lines $header_pattern]
    if {$header < 1} { error "$spec: no table headed $header_pattern" }
    set starts [lmap span [regexp -all -indices -inline {=+} [lindex $lines [expr {$header - 1}]]] {lindex $span 0}]
    if {[llength $starts] != $columns} {
        error "$spec: the table headed $header_pattern has [llength $starts] columns, $columns expected"
    }
    set rows {}
    foreach line [lrange $lines [expr {$header + 2}] end] {
        if {[regexp {^=+(\s+=+)*\s*$} $line]} break
        set cells {}
        foreach start $starts next [lrange $starts 1 end] {
            set end [expr {$next eq "" ? "end" : $next - 1}]
            lappend cells [string map {`` ""} [string trim [string range $line $start $end]]]
        }
        lappend rows $cells
    }
    return $rows
}

# Group contents: cell kind (the name's last word) and kit cell
proc spare_mix {spec} {
    set mix [dict create]
    foreach row [spec_table $spec {^Cell\s+Kit cell\s} 3] {
        lassign $row name master
        if {![regexp {^spare_N_([a-z0-9]+)$} $name -> kind]} { error "spares table: cannot read the cell '$name'" }
        dict set mix $kind $master
    }
    if {![dict exists $mix tie]} { error "spares table: no tie cell" }
    return $mix
}

# The level's row of the table of groups
proc spare_targets {spec level} {
    foreach row [spec_table $spec {^Level\s+Groups\s+Cells\s} 8] {
        lassign $row name groups cells share grid
        if {$name ne $level} continue
        if {![regexp {^([0-9]+) x ([0-9]+)$} $grid -> lines columns]} {
            error "spares table: cannot read the grid '$grid' of $level"
        }
        return [dict create groups $groups cells [string map {, ""} $cells] lines $lines columns $columns]
    }
    error "$spec: no spare cell targets for $level"
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Bounding box of a list of database boxes, as x0 y0 x1 y1
proc bounds {boxes} {
    set x0 ""
    foreach box $boxes {
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            continue
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc fixed {inst} {
    return [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

# The input port that a net comes from through buffers and inverters, and
# the number of inversions, or nothing
proc port_behind {net} {
    set inversions 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        if {[string match *INV* [[$inst getMaster] getName]]} { incr inversions }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Connections of a spare flop
# D on its group's tie net, CLK on the level's clock and SE on the scan
# enable, each reached from its port through buffers or inverter pairs, SI
# driven by the chain, and neither the flop nor these nets dont_touch.
proc spare_flop_faults {inst tie_net} {
    set name [$inst getName]
    set faults {}
    if {[$inst isDoNotTouch]} { lappend faults "$name is dont_touch" }
    foreach {pin rule} {D tie CLK clk SE scan_en SI chain QN chain} {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            lappend faults "$name/$pin open"
            continue
        }
        if {$rule eq "tie"} {
            if {[$net getName] ne $tie_net} { lappend faults "$name/$pin on [$net getName]" }
            continue
        }
        if {[$net isDoNotTouch]} { lappend faults "$name/$pin net [$net getName] is dont_touch" }
        if {$rule eq "chain"} {
            if {[$net getName] eq $tie_net} { lappend faults "$name/$pin on the tie net" }
            continue
        }
        set source [port_behind $net]
        if {$source eq "" || [lindex $source 0] ne $rule || [lindex $source 1] % 2} {
            lappend faults "$name/$pin on [$net getName], not from $rule"
        }
    }
    return $faults
}

# Grid
# Columns evenly spaced across the core, a line being a group at every
# column at one height; groups off the grid are counted apart.
proc check_spare_grid {rows centres lines columns} {
    global unit
    lassign [bounds [lmap row $rows {$row getBBox}]] core_west - core_east
    set pitch [expr {double($core_east - $core_west) / $columns}]
    set tolerance [expr {min(2.0 * $unit, $pitch / 4)}]
    set on_grid {}
    dict for {group centre} $centres {
        lassign $centre x y
        set column [expr {int(floor(($x - $core_west) / $pitch))}]
        set column_x [expr {$core_west + ($column + 0.5) * $pitch}]
        if {abs($x - $column_x) <= $tolerance} { lappend on_grid [list $y $column] }
    }
    set full 0
    set line_heights {}
    set start ""
    set members {}
    foreach entry [concat [lsort -real -index 0 $on_grid] {{end -1}}] {
        lassign $entry y column
        if {$start ne "" && ($y eq "end" || $y - $start > 1.5 * $unit)} {
            if {[llength [lsort -unique $members]] == $columns} {
                incr full
                lappend line_heights [um $start]
            }
            set start ""
            set members {}
        }
        if {$y eq "end"} break
        if {$start eq ""} { set start $y }
        lappend members $column
    }
    set heights [expr {[llength $line_heights] ? " at [join $line_heights {, }] um" : ""}]
    verdict spare_grid [expr {$full == $lines}] \
        [format "%d full lines of %d columns %.2f um apart%s, %d groups off the grid (%d x %d)" \
             $full $columns [expr {$pitch / $unit}] $heights [expr {[dict size $centres] - $full * $columns}] $lines $columns]
}

# Reach
# Every row point outside the blockages and the blocks' halos, and its
# distance to the nearest group's centre.
proc check_spare_reach {block rows centres halo reach} {
    global unit
    set blocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set grow [expr {round($halo * $unit)}]
        lappend blocks [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set points 0
    set farthest 0.0
    set farthest_at {}
    set beyond 0
    foreach row $rows {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set gaps {}
        foreach rect $blocks {
            lassign $rect x0 y0 x1 y1
            if {$y > $y0 && $y < $y1} { lappend gaps $x0 $x1 }
        }
        set offsets {}
        dict for {group centre} $centres {
            lassign $centre x0 y0
            lappend offsets $x0 [expr {($y0 - $y) ** 2}]
        }
        set steps [expr {max(1, int(ceil(double([$box dx]) / $unit)))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {[$box xMin] + double([$box dx]) * $step / $steps}]
            set excluded 0
            foreach {x0 x1} $gaps {
                if {$x > $x0 && $x < $x1} { set excluded 1; break }
            }
            if {$excluded} continue
            incr points
            set nearest ""
            foreach {x0 offset} $offsets {
                set distance [expr {($x0 - $x) ** 2 + $offset}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            set nearest [expr {sqrt($nearest)}]
            if {$nearest > $reach} { incr beyond }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_at [list [um $x] [um $y]]
            }
        }
    }
    verdict spare_reach [expr {$points > 0 && $beyond == 0}] \
        [format "%d row points, the farthest %.2f um from a group at (%s) um, %d beyond %.0f" \
             $points [expr {$farthest / $unit}] [join $farthest_at {, }] $beyond [expr {$reach / $unit}]]
}

# Spare rules of one level
# The standard-cell area is that of the rows, less the placement blockages
# and a halo around each block (macro or slice), sampled every row and about
# every micron along it. At a top, spine names the lower and upper edges of
# the spine and prefix the top's instance names, for the centre rows and the
# register port.
proc check_spares {spec level halo {spine {}} {prefix ""}} {
    global unit
    set block [ord::get_db_block]
    set reach [expr {20.0 * $unit}]
    set mix [spare_mix $spec]
    set target [spare_targets $spec $level]

    # Groups by name
    # The share is taken of the standard cells without taps and fill.
    set groups [dict create]
    set cell_count 0
    set counted 0
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
            dict set groups $group $kind $inst
            incr cell_count
        }
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
            && ![string match TAPCELL* [$master getName]]} {
            incr counted
        }
    }
    set share [expr {$counted ? 100.0 * $cell_count / $counted : 0.0}]
    set count_ok [expr {[dict size $groups] == [dict get $target groups] && $cell_count == [dict get $target cells]}]
    verdict spare_groups $count_ok [format "%d groups, %d cells, %.2f%% of the layout's %d cells (%d groups, %d cells)" \
        [dict size $groups] $cell_count $share $counted [dict get $target groups] [dict get $target cells]]

    # Mix
    set kinds [lsort [dict keys $mix]]
    set faults {}
    dict for {group cells} $groups {
        if {[lsort [dict keys $cells]] ne $kinds} {
            lappend faults "$group holds [lsort [dict keys $cells]]"
            continue
        }
        dict for {kind inst} $cells {
            set master [[$inst getMaster] getName]
            if {$master ne [dict get $mix $kind]} { lappend faults "[$inst getName] is $master" }
        }
    }
    verdict spare_mix [expr {[llength $faults] == 0 && [dict size $groups] > 0}] \
        "[dict size $groups] groups of [join [lmap kind $kinds {dict get $mix $kind}] {, }], [llength $faults] faults [lrange $faults 0 2]"

    # Ties, open outputs and fixed cells
    # The tie cell drives its group's net, which reaches every signal input
    # of the group's logic cells, the flop's D and nothing else, and no other
    # logic output is connected.
    set faults {}
    set loose {}
    set flop_faults {}
    set flop_count 0
    dict for {group cells} $groups {
        set net [$block findNet ${group}_low]
        if {$net eq "NULL"} {
            lappend faults "no net ${group}_low"
            continue
        }
        set expected 0
        dict for {kind inst} $cells {
            if {![fixed $inst]} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
            if {[[$inst getMaster] isSequential]} {
                incr flop_count
                incr expected
                lappend flop_faults {*}[spare_flop_faults $inst ${group}_low]
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin "[$inst getName]/[$mterm getName]"
                set on [expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${group}_low"}]
                if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
                    incr expected
                    if {!$on} { lappend faults "$pin off ${group}_low" }
                } elseif {[$iterm getNet] ne "NULL"} {
                    lappend faults "$pin drives [[$iterm getNet] getName]"
                }
            }
        }
        if {[llength [$net getITerms]] != $expected || [llength [$net getBTerms]] > 0} {
            lappend faults "${group}_low reaches [llength [$net getITerms]] pins, not $expected"
        }
    }
    verdict spare_ties [expr {[llength $faults] == 0 && [dict size $groups] > 0}] \
        "inputs on each group's tie net, outputs open: [llength $faults] faults [lrange $faults 0 2]"
    verdict spare_flops [expr {[llength $flop_faults] == 0 && $flop_count == [dict size $groups] && $flop_count > 0}] \
        "$flop_count flops in [dict size $groups] groups, D on the tie net, CLK from clk and SE from scan_en through buffers, SI driven, not dont_touch: [llength $flop_faults] faults [lrange $flop_faults 0 2]"
    verdict spare_fixed [expr {[llength $loose] == 0 && $cell_count > 0}] \
        "[expr {$cell_count - [llength $loose]}] of $cell_count spare cells fixed [lrange $loose 0 2]"

    # Group centres
    set centres [dict create]
    dict for {group cells} $groups {
        lassign [bounds [lmap inst [dict values $cells] {$inst getBBox}]] x0 y0 x1 y1
        dict set centres $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }

    set rows [$block getRows]
    if {[llength $rows] && [dict size $centres]} {
        check_spare_grid $rows $centres [dict get $target lines] [dict get $target columns]
        check_spare_reach $block $rows $centres $halo $reach
    } else {
        verdict spare_grid 0 "[llength $rows] rows, [dict size $centres] groups"
        verdict spare_reach 0 "[llength $rows] rows, [dict size $centres] groups"
    }

    if {$spine eq ""} return

    # Spine centre rows
    # The row holding the spine's middle and the row below it are left to
    # the tree's branch cells.
    lassign $spine spine_low spine_high
    set middle [expr {($spine_low + $spine_high) / 2.0}]
    set centre_row ""
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] <= $middle && $middle < [$box yMax]} { set centre_row $box }
    }
    if {$centre_row eq ""} {
        verdict spare_spine_centre 0 "no row at the spine's middle, [um $middle] um"
    } else {
        set low [expr {2 * [$centre_row yMin] - [$centre_row yMax]}]
        set high [$centre_row yMax]
        set on_centre {}
        dict for {group cells} $groups {
            dict for {kind inst} $cells {
                set box [$inst getBBox]
                if {[$box yMin] < $high && [$box yMax] > $low} { lappend on_centre [$inst getName] }
            }
        }
        verdict spare_spine_centre [expr {[llength $on_centre] == 0}] \
            "[llength $on_centre] spare cells on the rows from [um $low] to [um $high] um [lrange $on_centre 0 2]"
    }

    # Register port
    # ECO 1 takes an inverter, an AO21 and an OA21 near the port's state
    # register, so two whole groups must lie within reach of it.
    set state {}
    foreach inst [$block getInsts] {
        if {[string match "${prefix}u_reg_port.state_q*" [$inst getName]]} { lappend state $inst }
    }
    if {![llength $state]} {
        verdict spare_register_port 0 "no ${prefix}u_reg_port.state_q cells"
        return
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $state {
        lassign [box_centre [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set port_x [expr {$sum_x / [llength $state]}]
    set port_y [expr {$sum_y / [llength $state]}]
    set near {}
    dict for {group centre} $centres {
        lassign $centre x y
        set distance [expr {hypot($x - $port_x, $y - $port_y)}]
        if {$distance <= $reach} { lappend near "$group [um $distance]" }
    }
    verdict spare_register_port [expr {[llength $near] >= 2}] \
        "[llength $near] groups within 20 um of the state register at ([um $port_x], [um $port_y]) um (at least 2): [join $near {, }]"
}

# Revision tie cells
# Eight, a tie-high and a tie-low for each of ID bits [7:4], all fixed.
proc check_revision_cells {prefix} {
    set found {}
    set loose {}
    foreach bit {0 1 2 3} {
        foreach {kind master} {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R} {
            set inst [[ord::get_db_block] findInst ${prefix}u_revision.u_${kind}_$bit]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
            lappend found [$inst getName]
            if {![fixed $inst]} { lappend loose [$inst getName] }
        }
    }
    verdict revision_cells [expr {[llength $found] == 8 && [llength $loose] == 0}] \
        "[llength $found] of 8 tie cells of ${prefix}u_revision, [llength $loose] not fixed [lrange $loose 0 2]"
}
