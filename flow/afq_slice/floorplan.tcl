# afq_slice floorplan: outline, macro row, pins, taps and the scan flop swap

source flow/common.tcl
source flow/scan.tcl

read_libraries
read_verilog $build/synth.v
link_design afq_slice
read_constraints $slice_sdc.func.sdc

# Outline
# The core holds the synthesized cells, with each flop already counted as the
# scan flop that replaces it, the four lockup latches and the macros, at 54%
# utilization and about 1.5:1 wide. It is a whole number of row pairs (0.54 um)
# high and of sites (0.054 um) wide. The die adds a margin of four rows.
# The clock tree, hold buffers and timing repair added 10% to the cell area
# of the first routed slice (2,419 to 2,664 um2), so the core allows for that
# growth and the routed slice lands at 54%.
set utilization 0.54
set closure_growth 1.10
set aspect 1.5
set margin 1.08
set db [ord::get_db]
set scan_flop_area [expr {[[$db findMaster SDFHx1_ASAP7_75t_R] getArea] / 1e6}]
set latch_area [expr {4 * [[$db findMaster DLLx1_ASAP7_75t_R] getArea] / 1e6}]
set cell_area $latch_area
set macro_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getArea] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_flop_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $closure_growth + $macro_area) / $utilization}]
set core_height [expr {0.54 * round(sqrt($core_area / $aspect) / 0.54)}]
set core_width [expr {0.054 * ceil($core_area / $core_height / 0.054)}]

# A faster grade keeps the 850 MHz outline, so that the top's floorplan
# carries over: 2,033 sites by 136 rows, the core that the sum above gave
# for release 1.3's cells. Its utilization follows from its own cells.
if {$grade ne ""} {
    set core_width [expr {2033 * 0.054}]
    set core_height [expr {136 * 0.54}]
    set core_area [expr {$core_width * $core_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: %d flops, cells with scan %.1f um2, macros %.1f um2, core %.1f um2, %.3f x %.3f um (%.2f:1), die %.3f x %.3f um" \
          $flop_count $cell_area $macro_area $core_area $core_width $core_height \
          [expr {$core_width / $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Macro row
# All six stand along the north edge. Each pair faces its pins (west edge,
# M4) across a channel of logic, so the west macro of a pair is mirrored (MY).
# Pairs stand back to back, the outer ones flush with the core's edges, and
# the width left over goes to the three channels. The row sits on the M4
# tracks (0.048 um), where the macro pins are.
set macro_width 8.36
set macro_height 33.6
set back_gap 0.432
set channel [expr {($core_width - 6 * $macro_width - 2 * $back_gap) / 3}]
set channel [expr {floor(1000 * $channel) / 1000.0}]
set macro_y [expr {0.048 * floor(($margin + $core_height - $macro_height) / 0.048)}]
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro $name: found [llength $found] instances" }
    return [lindex $found 0]
}

set x $margin
foreach {west east} {u_flow_mem0 u_flow_mem1 u_fifo_mem0 u_fifo_mem1 u_fifo_mem2 u_fifo_mem3} {
    foreach name [list $west $east] orientation {MY R0} {
        place_macro -macro_name [[find_macro $name] getName] \
            -location [list $x $macro_y] -orientation $orientation -exact
        set x [expr {$x + $macro_width + ($orientation eq "MY" ? $channel : $back_gap)}]
    }
}
puts [format "macros: channel %.3f um, row at y = %.3f um" $channel $macro_y]

# Pins
# West and east groups share their heights, pin for pin, in the half of the
# edge nearest the spine (south), so that abutting slices wire straight
# across the channel. The south edge has the register bus in its west half,
# the round interface in its east half and the clock at its middle.
proc place_pin_row {names edge from to} {
    global die_width die_height
    set count [llength $names]
    if {$edge in {west east}} {
        set layer M4
        set size {0.240 0.024}
        set pitch 0.048
        set offset 0.012
    } else {
        set layer M5
        set size {0.024 0.240}
        set pitch 0.048
        set offset 0.012
    }
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
        switch $edge {
            west  { set location [list 0.120 $along] }
            east  { set location [list [expr {$die_width - 0.120}] $along] }
            south { set location [list $along 0.120] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size
    }
}

set west_pins [concat [bits scan_in*] mrg_w_ready mrg_w_valid mrg_w_pend [bits mrg_w_round*] \
                   [bits mrg_w_prio*] [bits mrg_w_desc*] enq_w_valid [bits enq_w_desc*]]
set east_pins [concat [bits scan_out*] mrg_e_ready mrg_e_valid mrg_e_pend [bits mrg_e_round*] \
                   [bits mrg_e_prio*] [bits mrg_e_desc*] enq_e_valid [bits enq_e_desc*]]
if {[llength $west_pins] != [llength $east_pins]} { error "west and east pin groups differ in size" }
set low [expr {$margin + 2.0}]
set high [expr {$die_height / 2 - 1.0}]
place_pin_row $west_pins west $low $high
place_pin_row $east_pins east $low $high

set middle [expr {$die_width / 2}]
set register_pins [concat csr_req csr_write [bits csr_flow*] [bits csr_wdata*] csr_ack [bits csr_rdata*]]
set round_pins [concat rnd_adv [bits rnd_round*] [bits rnd_quantum*] [bits rnd_mask*] rnd_toggle rnd_blocked rnd_room]
place_pin_row $register_pins south [expr {$margin + 2.0}] [expr {$middle - 4.0}]
place_pin_row [list rst_n [lindex [bits slice_id*] 0] [lindex [bits slice_id*] 1]] south [expr {$middle - 2.4}] [expr {$middle - 1.2}]
place_pin_row clk south $middle $middle
place_pin_row [list [lindex [bits slice_id*] 2] scan_en init_done] south [expr {$middle + 1.2}] [expr {$middle + 2.4}]
place_pin_row $round_pins south [expr {$middle + 4.0}] [expr {$die_width - $margin - 2.0}]

# Keep-outs and taps
# Rows stop 2 um short of every macro, which keeps cells off the macro pins
# and gives the router room to reach them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# Scan flops
swap_scan_flops scan_en

write_stage floorplan
report_design_area
