# Spare cell groups and the metal revision's tie cells

# Group contents
# A group is a tie-low cell, one each of the cells below and a scan flop,
# side by side in one row. Logic inputs are tied low and logic outputs stay
# open, so a metal change can take any of them up without touching the base
# layers. The flop holds its tied D, takes the level's clock and scan
# enable, and gets its scan input from the stitch, so the tree builder
# balances it and every shift passes through it.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set spare_cells {
    inv   INVx2_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    ao21  AO21x1_ASAP7_75t_R
    oa21  OA21x2_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
}

# The row that holds a point, or the nearest one across it
# Macros split a line of rows, so a row counts only where it spans x.
proc row_at {x y} {
    set best ""
    set best_distance ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($centre - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no row spans x = $x" }
    return $best
}

# Cells in a line along the row at a point, centred on it
# A fixed line steps aside, east or west, whichever is the shorter move, past
# any fixed cell in its way, taps and earlier groups among them, and the
# legalizer then moves the other cells out of it. A placed line is left for
# the legalizer to settle.
proc place_in_line {insts x y status} {
    set row [row_at $x $y]
    set site [[$row getSite] getWidth]
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [$row getOrigin] row_x row_y
    set left [expr {$row_x + $site * round(($x - $width / 2.0 - $row_x) / double($site))}]
    if {$status eq "FIRM"} {
        set row_box [$row getBBox]
        set blocked {}
        foreach other [[ord::get_db_block] getInsts] {
            if {[$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
            set box [$other getBBox]
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            lappend blocked [list [$box xMin] [$box xMax]]
        }
        set candidates [list $left]
        foreach span $blocked {
            lassign $span west east
            lappend candidates [expr {$row_x + $site * int(ceil(($east - $row_x) / double($site)))}] \
                [expr {$row_x + $site * int(floor(($west - $width - $row_x) / double($site)))}]
        }
        set best ""
        foreach candidate $candidates {
            if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} continue
            set clear 1
            foreach span $blocked {
                lassign $span west east
                if {$candidate < $east && $west < $candidate + $width} { set clear 0; break }
            }
            if {$clear && ($best eq "" || abs($candidate - $left) < abs($best - $left))} { set best $candidate }
        }
        if {$best eq ""} { error "spares: no room in [$row getName] near $x" }
        set left $best
    }
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus $status
        incr left [[$inst getMaster] getWidth]
    }
}

# The net that most scan flops' PIN is on: the clock and, before repair
# splits it, the scan enable
proc scan_flop_net {pin} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict incr counts $net }
    }
    if {![dict size $counts]} { error "spares: no scan flop has $pin connected" }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# One group, named NAME_*, at a point in database units
proc place_spare_group {name x y clock_net enable_net} {
    global spare_tie spare_cells spare_flop
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set insts [list $tie]
    foreach {kind master_name} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                $term connect $low
            }
        }
        lappend insts $inst
    }
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${name}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    lappend insts $flop
    place_in_line $insts $x $y FIRM
    return $insts
}

# Groups at a list of points in microns, numbered on from number, fixed where
# they stand, ahead of the legal placement of the other cells
proc place_spare_groups {prefix points {number 0}} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set clock_net [scan_flop_net CLK]
    set enable_net [scan_flop_net SE]
    puts "spares: flops on [$clock_net getName] and [$enable_net getName]"
    set spares {}
    foreach point $points {
        lassign $point x y
        lappend spares {*}[place_spare_group ${prefix}_$number \
                               [expr {round($x * $unit)}] [expr {round($y * $unit)}] $clock_net $enable_net]
        incr number
    }
    global_connect
    return $spares
}

# Cells kept from moves, repair and resizing
# A spare flop is fixed in place only. Kept from change, it would stop the
# tree builder at its clock pin and hold repair on its scan hops.
proc fix_cells {insts} {
    foreach inst $insts {
        $inst setPlacementStatus FIRM
        if {[[$inst getMaster] isSequential]} continue
        $inst setDoNotTouch 1
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
        }
    }
}

# Revision tie cells
# Kept from the first placement stage on, since repair merges tie cells that
# a neighbour could serve and removes those without loads.
proc revision_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *u_revision.u_* [$inst getName]]} { lappend cells $inst }
    }
    if {[llength $cells] != 8} { error "revision: [llength $cells] tie cells found, not 8" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}

proc keep_revision_cells {} {
    foreach inst [revision_cells] {
        $inst setDoNotTouch 1
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
        }
    }
}

# Centre of the cells whose names match a pattern, in database units
proc cells_centre {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} { error "no cell matches $pattern" }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# First cell that a tie drives, or nothing
proc tie_load {tie pin} {
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {[$term getInst] ne $tie} { return [$term getInst] }
    }
    return ""
}

# Revision tie cells beside the register port's read logic
# Each bit's pair goes next to the first load of its connected tie cell, so
# that the bit's net stays short and a metal change moves it within the
# lower layers. The unconnected tie of each pair has no load, and the placer
# would leave it anywhere. Revision 0 takes every bit from its tie-low; a
# full-layer build of revision 1 takes bit 0 from its tie-high.
proc place_revision_cells {} {
    set ties [revision_cells]
    foreach tie $ties {
        regexp {u_(low|high)_([0-3])$} [$tie getName] -> kind bit
        set pair($kind,$bit) $tie
    }
    foreach bit {0 1 2 3} {
        set low $pair(low,$bit)
        set high $pair(high,$bit)
        set load [tie_load $low L]
        if {$load eq ""} { set load [tie_load $high H] }
        if {$load eq ""} { error "revision: neither tie of bit $bit drives a cell" }
        lassign [$load getLocation] x y
        place_in_line [list $low $high] $x $y PLACED
    }
    return $ties
}
