# Top floorplan: outline, slice rows, pins, taps, keep-outs and the scan flop swap

source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl

read_libraries
read_lef $slice_build/afq_slice.lef
read_liberty $slice_build/afq_slice_slow.lib
read_verilog $build/synth.v
link_design $design_module
read_constraints $top_sdc.func.sdc

set db [ord::get_db]
set unit [expr {double([[$db getTech] getDbUnitsPerMicron])}]

# Placement grids
# Widths are multiples of 0.432 um (sites of 0.054 um, M5 tracks of 0.048 um)
# and heights multiples of the 0.27 um row.
proc snap_up {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-9)}]
}
set grid_x 0.432
set row_height 0.27

# Slice outline, from its abstract
set slice [$db findMaster afq_slice]
set slice_width [expr {[$slice getWidth] / $unit}]
set slice_height [expr {[$slice getHeight] / $unit}]

# Slices
# Two rows of equal length, the upper row from u_slice_0 west to east and
# the lower row after it. The netlist may hold them under the derivative's
# own instance, so they are found by their master and numbered by name.
set slices {}
foreach cell [get_cells -filter "ref_name == afq_slice" *] {
    set name [get_full_name $cell]
    if {![regexp {u_slice_([0-9]+)$} $name -> number]} { error "slice $name has no number" }
    dict set slices $number $name
}
set slice_count [dict size $slices]
set row_length [expr {$slice_count / 2}]
for {set number 0} {$number < max($slice_count, 6)} {incr number} {
    if {![dict exists $slices $number] || $slice_count % 2} {
        error "expected two equal rows of at least three slices, found [lsort -integer [dict keys $slices]]"
    }
}

# Die width
# A row of slices with channels between them and margins at the row ends
# for the feeds into the first slice and out of the last.
set channel [snap_up 10.0 $grid_x]
set end_margin [snap_up 10.0 $grid_x]
set edge_margin [snap_up 5.0 $row_height]
set die_width [expr {2 * $end_margin + $row_length * $slice_width + ($row_length - 1) * $channel}]

# Spine height
# The top's cells, grown by the scan swap and the lockup latches, at 50% of a
# spine as long as the die. That alone gives a spine of a few microns, too
# thin for the tree's branch buffers and the wires of the slices' south
# edges. Rows of four take the outline of 2.5:1, which asks for more. Rows
# of three are sized by their wiring instead: 108 rows, in which the
# spaced buses of release 1.1 would use about a third of the signal tracks.
set scan_growth [expr {[[$db findMaster SDFHx1_ASAP7_75t_R] getArea] / $unit / $unit}]
set cell_area [expr {8 * [[$db findMaster DLLx1_ASAP7_75t_R] getArea] / $unit / $unit}]
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getArea] / $unit / $unit}]
    if {[string match DFFHQN* [$master getName]]} {
        set area $scan_growth
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}
set spine_for_cells [expr {$cell_area / (0.50 * $die_width)}]
if {$row_length == 4} {
    set spine_for_outline [expr {$die_width / 2.5 - 2 * $slice_height - 2 * $edge_margin}]
    set rule "2.5:1"
} else {
    set spine_for_outline [expr {108 * $row_height}]
    set rule "wiring"
}
set spine [snap_up [expr {max($spine_for_cells, $spine_for_outline)}] $row_height]
set die_height [expr {2 * $edge_margin + 2 * $slice_height + $spine}]
puts [format "outline: %d flops, cells with scan %.1f um2; spine for cells %.2f um, for %s %.2f um -> %.2f um" \
          $flop_count $cell_area $spine_for_cells $rule $spine_for_outline $spine]
puts [format "outline: %d slices, %.3f x %.3f um, channels %.3f um, die %.3f x %.3f um (%.2f:1)" \
          $slice_count $slice_width $slice_height $channel $die_width $die_height [expr {$die_width / $die_height}]]

# Rows cover the die but for a ring of four rows, so that the rails and the
# lower straps stop short of the edge and only the M9 mesh becomes supply
# pins. The taps cut the rows around the slices, and blockages close the
# parts where no top cell belongs.
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# M1 carries only the cells' pins and rails, as in the slice.
set_routing_layers -signal M2-M7 -clock M4-M7

# Slice rows
# The lower row is mirrored north-south (MX), so that both rows turn their
# south pins to the spine. place_macro moves each slice by a few nanometres
# onto the tracks of its pins, mirrored or not.
set lower_y $edge_margin
set upper_y [expr {$edge_margin + $slice_height + $spine}]
dict for {number name} $slices {
    set x [expr {$end_margin + ($number % $row_length) * ($slice_width + $channel)}]
    if {$number < $row_length} {
        place_macro -macro_name $name -location [list $x $upper_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $lower_y] -orientation MX
    }
}

# The spine as placed: from the lower row's north edge to the upper row's
# south edge. Every slice's clock pin, in the middle of its south edge, must
# now lie on the spine.
set block [ord::get_db_block]
set spine_low [[[$block findInst [dict get $slices $row_length]] getBBox] yMax]
set spine_high [[[$block findInst [dict get $slices 0]] getBBox] yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [[$inst findITerm clk] getBBox]
    if {[$pin yMin] != $spine_high && [$pin yMax] != $spine_low} {
        error "[$inst getName] ([$inst getOrient]) does not turn its south edge to the spine"
    }
}
set spine_low [expr {$spine_low / $unit}]
set spine_high [expr {$spine_high / $unit}]
puts [format "slices: spine from %.3f to %.3f um, every slice's south edge on it" $spine_low $spine_high]

# Pins
# Everything from the queue manager and the register port enters at the
# west end of the spine, everything to the transmit engine leaves at its east
# end. The upper row's scan chains sit at the north end of each stretch and
# the lower row's at the south end. The clock enters at the middle of the
# north edge, where the tree's trunk runs down to the spine: above the
# middle channel in rows of four, above the middle slice in rows of three.
# Spread pins evenly from one end of a stretch of the west or east edge to
# the other, each on an M4 track.
proc place_pin_column {names edge from to} {
    global die_width
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set x [expr {$edge eq "west" ? 0.120 : $die_width - 0.120}]
    for {set index 0} {$index < $count} {incr index} {
        set y [expr {$from + $index * $step}]
        set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
        place_pin -pin_name [lindex $names $index] -layer M4 -location [list $x $y] -pin_size {0.240 0.024}
    }
}

set scan_upper [lrange [bits scan_in*] 0 3]
set scan_lower [lrange [bits scan_in*] 4 7]
set west_pins [concat [lreverse $scan_lower] [lreverse [bits enq_desc*]] enq_valid enq_ready rst_n scan_en \
                   [lreverse [bits reg_wdata*]] [lreverse [bits reg_addr*]] reg_write reg_req \
                   [lreverse [bits reg_rdata*]] reg_ack [lreverse $scan_upper]]
set east_pins [concat [lreverse [lrange [bits scan_out*] 4 7]] [lreverse [bits deq_desc*]] deq_valid deq_ready \
                   [lreverse [lrange [bits scan_out*] 0 3]]]
set pin_low [expr {$spine_low + 1.0}]
set pin_high [expr {$spine_high - 1.0}]
place_pin_column $west_pins west $pin_low $pin_high
place_pin_column $east_pins east $pin_low $pin_high

set clock_x [expr {0.016 + 0.064 * round(($die_width / 2 - 0.016) / 0.064)}]
place_pin -pin_name clk -layer M7 -location [list $clock_x [expr {$die_height - 0.120}]] -pin_size {0.032 0.240}

set placed [llength [lsort -unique [concat $west_pins $east_pins clk]]]
if {$placed != [llength [$block getBTerms]]} {
    error "pins: $placed placed, but the top has [llength [$block getBTerms]] ports"
}

# Taps
# Rows stop 1.08 um (four rows) short of every slice, which keeps cells off
# the slices' edge pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# Keep-outs
# Top cells belong in the spine and the end margins, where the feeds and
# the row ends meet the top's logic. The north and south margins and the
# channels between slices stay free: the chains cross a channel from pin to
# pin without a cell, and the tree places its own buffers later. The
# blockages are soft because the rows under them keep their taps.
proc slice_box {name} {
    global unit
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $unit}}]
}
create_blockage -soft -region [list 0 0 $die_width [lindex [slice_box [dict get $slices $row_length]] 1]]
create_blockage -soft -region [list 0 [lindex [slice_box [dict get $slices 0]] 3] $die_width $die_height]
for {set number 0} {$number < $slice_count} {incr number} {
    if {$number % $row_length == $row_length - 1} continue
    lassign [slice_box [dict get $slices $number]] -> bottom west_edge top
    set east_edge [lindex [slice_box [dict get $slices [expr {$number + 1}]]] 0]
    create_blockage -soft -region [list $west_edge $bottom $east_edge $top]
}

check_macros

# Scan flops
swap_scan_flops scan_en

write_stage floorplan
report_design_area
