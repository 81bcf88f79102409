# Floorplan, scan and spare cell targets of the slice, held to a placed DEF,
# the layout scripts' settings and the specification's spare cell tables.
# Each target prints one line; any failure stops the script with an error.

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $env(DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {target ok detail} {
    global failures
    if {$ok} {
        puts "floorplan: pass $target: $detail"
    } else {
        puts "floorplan: fail $target: $detail"
        incr failures
    }
}

proc um {value} {
    global unit
    return [format %.2f [expr {$value / $unit}]]
}

# Utilization and aspect
# The outline is set at 54% from the synthesized cells; port buffers, repair
# and taps may add up to 8 points by the end of placement.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict utilization [expr {$utilization >= 52.0 && $utilization <= 62.0}] \
    [format "%.1f%% of the core (52 to 62)" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {$aspect >= 1.35 && $aspect <= 1.65}] [format "%.2f:1 wide (1.35 to 1.65)" $aspect]

# Macro row
# Six macros along the north edge, west to east u_flow_mem0, u_flow_mem1 and
# u_fifo_mem0 to u_fifo_mem3. The west one of each pair is mirrored (MY), so
# that the pins of the pair face the channel between them.
set order {u_flow_mem0 u_flow_mem1 u_fifo_mem0 u_fifo_mem1 u_fifo_mem2 u_fifo_mem3}
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
verdict macro_count [expr {[llength $row] == 6}] "[llength $row] macros (6)"
set names [lmap inst $row {
    set found ""
    foreach name $order { if {[string match "*${name}*" [$inst getName]]} { set found $name } }
    set found
}]
verdict macro_order [expr {$names eq $order}] "west to east: $names"
set orientations [lmap inst $row {$inst getOrient}]
verdict macro_orientation [expr {$orientations eq {MY R0 MY R0 MY R0}}] \
    "$orientations (MY R0 for each pair, pins facing)"
set north_gaps [lmap inst $row {expr {[$core yMax] - [[$inst getBBox] yMax]}}]
set north_ok [expr {[llength $row] > 0}]
foreach gap $north_gaps { if {$gap < 0 || $gap > $unit} { set north_ok 0 } }
verdict macro_north_row $north_ok "gaps to the core's north edge [lmap gap $north_gaps {um $gap}] um (0 to 1)"
if {[llength $row] == 6} {
    set flow_east [[[lindex $row 1] getBBox] xMax]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    verdict flow_pair_west [expr {$flow_east < $middle}] "flow macros end at [um $flow_east] um, centre [um $middle] um"
    set channels {}
    foreach {west east} $row {
        lappend channels [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    }
    set channel_ok 1
    foreach channel $channels { if {$channel < 8 * $unit} { set channel_ok 0 } }
    verdict pair_channels $channel_ok "[lmap channel $channels {um $channel}] um (at least 8)"
}

# Keep-outs
# No cell within 2 um of a macro.
set halo [expr {round(1.99 * $unit)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
            && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within 2 um of a macro [lrange $intruders 0 2]"

# Pins
# West group in the south half of the west edge, the east group at the same
# heights on the east edge, everything else on the south edge with the clock
# at its middle.
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return {} }
    set box [lindex [$term getBPins] 0]
    if {$box eq ""} { return {} }
    set box [lindex [$box getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc partner {name} {
    switch -glob $name {
        scan_in* { return [string map {scan_in scan_out} $name] }
        mrg_w_ready { return mrg_e_ready }
        default { return [string map {_w_ _e_} $name] }
    }
}

set misplaced {}
set unmatched {}
set west_count 0
set half [expr {([$die yMin] + [$die yMax]) / 2}]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [pin_box $name]
    if {$box eq ""} { lappend misplaced "$name (unplaced)"; continue }
    lassign $box x0 y0 x1 y1
    if {[string match enq_w_* $name] || [string match mrg_w_* $name] || [string match scan_in* $name]} {
        incr west_count
        if {$x0 != [$die xMin] || $y1 > $half} { lappend misplaced "$name (not west, south half)" }
        set other [pin_box [partner $name]]
        if {$other eq "" || [lindex $other 2] != [$die xMax] || [lindex $other 1] != $y0} {
            lappend unmatched $name
        }
    } elseif {[string match enq_e_* $name] || [string match mrg_e_* $name] || [string match scan_out* $name]} {
        if {$x1 != [$die xMax]} { lappend misplaced "$name (not east)" }
    } elseif {$y0 != [$die yMin]} {
        lappend misplaced "$name (not south)"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $west_count > 0}] \
    "$west_count west pins, [llength $misplaced] misplaced [lrange $misplaced 0 2]"
verdict pin_heights [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] west pins without an east pin at the same height [lrange $unmatched 0 2]"
set clock [pin_box clk]
if {$clock ne ""} {
    set offset [expr {abs(([lindex $clock 0] + [lindex $clock 2]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
    verdict clock_pin [expr {$offset <= $unit}] "clk [um $offset] um from the middle of the south edge (1)"
} else {
    verdict clock_pin 0 "clk has no pin"
}

# Scan chains
# Four chains, each from scan_in[k] through scan flops alone to a lockup
# latch that drives scan_out[k]. Buffers and inverters, clock inverters among
# them, may stand between.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The cell output that drives a net, past buffers and inverters, and the
# net where the walk ended.
proc source_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return [list $driver $net]
        }
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} { set net [$term getNet] }
        }
    }
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$out eq "NULL" || $in eq "NULL"} {
        verdict chain_$chain 0 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
        continue
    }
    set driver [lindex [source_of [$out getNet]] 0]
    if {$driver eq "" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} {
        verdict chain_$chain 0 "scan_out\[$chain\] is not driven by a lockup latch"
        continue
    }
    set latch [$driver getInst]
    set length 0
    set reached 0
    lassign [source_of [[$latch findITerm D] getNet]] source net
    while {$source ne ""} {
        set flop [$source getInst]
        if {![string match SDFH* [[$flop getMaster] getName]]} break
        if {[dict exists $chained [$flop getName]]} break
        dict set chained [$flop getName] $chain
        incr length
        lassign [source_of [[$flop findITerm SI] getNet]] source net
    }
    if {$source eq "" && $net ne "NULL" && $in in [$net getBTerms]} { set reached 1 }
    lappend lengths $length
    verdict chain_$chain [expr {$reached && $length > 0}] \
        "$length scan flops from scan_in\[$chain\], ends in [$latch getName]"
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[string match DFFHQ* $master]} { incr plain }
}
verdict chain_cover [expr {[dict size $chained] == $flops && $plain == 0 && $flops > 0}] \
    "[dict size $chained] of $flops scan flops in chains, $plain flops without scan"
if {[llength $lengths] == 4} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict chain_balance [expr {$longest - $shortest <= 0.05 * $longest}] "lengths $lengths (within 5%)"
}

# Routing layers
# Signals and supplies stay on M1 to M6, supply pins are on M6, and no layout
# script lets the router above M6.
proc level {layer} { return [$layer getRoutingLevel] }
set high {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[level $layer] > 6} { lappend high [$term getName] }
            if {[$term getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
                lappend high "[$term getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[level [$box getTechLayer]] > 6} { lappend high "[$net getName] strap" }
        }
    }
}
set scripts [glob -nocomplain flow/afq_slice/*.tcl]
foreach script $scripts {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*?-signal\s+M[0-9]+-M([0-9]+)} $text] {
        if {$top > 6} { lappend high "$script routes signals to M$top" }
    }
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*?-clock\s+M[0-9]+-M([0-9]+)} $text] {
        if {$top > 6} { lappend high "$script routes clocks to M$top" }
    }
}
verdict routing_layers [expr {[llength $high] == 0}] \
    "[llength $high] pins, straps or settings above M6 or supply pins off M6 [lrange $high 0 2]"

# Spare cells
# Groups, grid and reach as the specification's tables give them, with the
# SRAMs' 2 um halos outside the standard-cell area.
source scripts/check_spares.tcl
check_spares [expr {[info exists env(SPEC)] ? $env(SPEC) : "doc/specification.rst"}] $env(LEVEL) 2.0

if {$failures} {
    error "$failures floorplan targets failed"
}
puts "floorplan: all targets met"
