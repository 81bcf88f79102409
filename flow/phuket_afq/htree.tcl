# Clock tree from clk to the slices' clock pins: an H-tree over four columns
# of slices, or three equal branches over three

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Cells of the tree
# LVT, as in the slice's own tree, so that both levels move alike between
# the corners.
set root_cell BUFx16f_ASAP7_75t_L
set quarter_cell BUFx12f_ASAP7_75t_L
set column_cell BUFx12f_ASAP7_75t_L
set register_root_cell BUFx12f_ASAP7_75t_L

# Branch points
# Each column of two slices, one a row, shares the x of its clock pins, the
# middle of the slices' south edges. The column nodes lie at the spine's
# centre between the two pins. In rows of four the quarter points lie
# halfway between two columns and the spine centre halfway between the
# quarter points. In rows of three the spine centre lies on the middle
# column, so each column's branch turns at a fold point half a column pitch
# from the centre, west for the west column and east for the other two:
# every branch then runs half a pitch out and half a pitch on to its node,
# the middle one back within the spine, with one buffer at its fold.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [pin_centre $iterm] x y
        dict lappend slice_pins $x [list $iterm $y]
    }
}
set columns [lsort -integer [dict keys $slice_pins]]
if {[llength $columns] ni {3 4} || [llength [concat {*}[dict values $slice_pins]]] != 2 * [llength $columns]} {
    error "htree: expected three or four columns of two slice clock pins, found [dict size $slice_pins] columns"
}
set spine_ys {}
foreach x $columns {
    lassign [lsort -integer -index 1 [dict get $slice_pins $x]] lower upper
    lappend spine_ys [expr {([lindex $lower 1] + [lindex $upper 1]) / 2}]
}
if {[llength [lsort -unique $spine_ys]] != 1} { error "htree: columns disagree on the spine centre ($spine_ys)" }
set spine_y [lindex $spine_ys 0]
if {[llength $columns] == 4} {
    set quarters [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                      [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
    set centre [expr {([lindex $quarters 0] + [lindex $quarters 1]) / 2}]
    set folds {}
} else {
    set quarters {}
    set centre [lindex $columns 1]
    set half_pitch [expr {([lindex $columns 2] - [lindex $columns 0]) / 4}]
    set folds [list [expr {$centre - $half_pitch}] [expr {$centre + $half_pitch}] [expr {$centre + $half_pitch}]]
}
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] clock_x
puts [format "htree: clk at x %.3f, spine centre %.3f %.3f, quarters %s, folds %s, columns %s um" \
          [expr {double($clock_x) / $unit}] [expr {double($centre) / $unit}] [expr {double($spine_y) / $unit}] \
          [lmap x $quarters {format %.3f [expr {double($x) / $unit}]}] \
          [lmap x $folds {format %.3f [expr {double($x) / $unit}]}] \
          [lmap x $columns {format %.3f [expr {double($x) / $unit}]}]]
if {abs($clock_x - $centre) > $unit} { error "htree: clk is not above the spine centre" }

# Placement of a tree cell
# The cell is centred on its branch point, in the row that holds the point
# or rows_away rows south of it, and fixed there, so that legalization moves
# the other cells out of its way.
proc place_tree_cell {name cell x y {rows_away 0}} {
    global block db
    set master [$db findMaster $cell]
    set found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {$y - $rows_away * [$box dy]}]
        if {[$box yMin] <= $row_y && $row_y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
            set found $row
            break
        }
    }
    if {$found eq ""} { error "htree: no row under $name" }
    set box [$found getBBox]
    set site [[$found getSite] getWidth]
    set left [expr {[$box xMin] + $site * round(($x - [$master getWidth] / 2.0 - [$box xMin]) / $site)}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$found getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

proc connect_output {inst net_name} {
    global block
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Sinks off the port
# The port keeps only the trunk. The slices' pins and the registers are
# given to their column nodes below.
set registers {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { lappend registers $iterm }
    $iterm disconnect
}

# Trunk and spine centre
# The trunk is the port's own net, down to the spine on M7: in the middle
# channel in rows of four, across the middle slice in rows of three.
# In rows of three the root stands three rows north of the middle column's
# node.
set root [place_tree_cell htree_root $root_cell $centre $spine_y [expr {[llength $columns] == 4 ? 0 : -3}]]
[$root findITerm A] connect $clock_net
set root_net [connect_output $root htree_branch]

# Column nodes
# Each column node holds two cells on the same input: one drives the tap to
# the column's two slices, the other the root of the register tree of the
# top's flops nearest to that column. The quarter points drive the nodes in
# rows of four, the fold points in rows of three. The middle fold stands two
# rows north of the east one.
set tree_nets [list [$clock_net getName] [$root_net getName]]
set register_nets {}
proc place_column_node {column input_net} {
    global column_cell register_root_cell spine_y slice_pins columns tree_nets register_nets
    set x [lindex $columns $column]
    set tap [place_tree_cell htree_column_$column $column_cell $x $spine_y]
    [$tap findITerm A] connect $input_net
    set tap_net [connect_output $tap htree_tap_$column]
    foreach pin [dict get $slice_pins $x] { [lindex $pin 0] connect $tap_net }
    lappend tree_nets [$tap_net getName]

    set register_root [place_tree_cell clock_column_root_$column $register_root_cell $x $spine_y 1]
    [$register_root findITerm A] connect $input_net
    lappend register_nets [[connect_output $register_root clock_column_$column] getName]
}
if {[llength $columns] == 4} {
    foreach quarter_x $quarters side {west east} {
        set quarter [place_tree_cell htree_quarter_$side $quarter_cell $quarter_x $spine_y]
        [$quarter findITerm A] connect $root_net
        set quarter_net [connect_output $quarter htree_$side]
        lappend tree_nets [$quarter_net getName]
        foreach column_x $columns {
            if {abs($column_x - $quarter_x) > abs($centre - $quarter_x)} continue
            place_column_node [lsearch $columns $column_x] $quarter_net
        }
    }
} else {
    foreach column {0 1 2} fold_x $folds rows_away {0 -2 0} {
        set fold [place_tree_cell htree_fold_$column $quarter_cell $fold_x $spine_y $rows_away]
        [$fold findITerm A] connect $root_net
        # Net and cell names differ, or the extraction's name map mixes them up.
        set fold_net [connect_output $fold htree_arm_$column]
        lappend tree_nets [$fold_net getName]
        place_column_node $column $fold_net
    }
}

# Registers to their nearest column
# The bounds lie halfway between neighbouring columns.
set bounds [lmap west [lrange $columns 0 end-1] east [lrange $columns 1 end] {expr {($west + $east) / 2}}]
set column_registers {}
foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x
    set column 0
    foreach bound $bounds {
        if {$x >= $bound} { incr column }
    }
    $iterm connect [$block findNet clock_column_$column]
    dict lappend column_registers $column "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach net_name $register_nets {
    puts "htree: [llength [[$block findNet $net_name] getITerms]] pins on $net_name"
}

# Wiring rule
# Trunk, branches and taps keep twice the spacing on M6 and M7, which keeps
# neighbours off them. They keep the least width: the layers' width tables
# allow no double width, and the router tapers wider rules back anyway.
create_ndr -name htree -spacing {M6:M7 *2}
foreach net_name $tree_nets {
    assign_ndr -ndr htree -net $net_name
}
set_dont_touch [concat [get_cells htree_*] [get_nets $tree_nets]]
