# Floorplan targets of the top, one line each

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    if {![file readable $::env($name)]} { error "missing $name file $::env($name)" }
    return $::env($name)
}
set top_def [input_file DEF]
if {![info exists env(TOP_LEVEL)] || $env(TOP_LEVEL) eq ""} { error "TOP_LEVEL is not set" }
set top_level $env(TOP_LEVEL)
# The outline and the instance names are those of the top's module
# (TOP_MODULE, the level's own name unless set), the spare cells those of
# the level: the 1 GHz top is module phuket_afq.
set top_module [expr {[info exists env(TOP_MODULE)] && $env(TOP_MODULE) ne "" ? $env(TOP_MODULE) : $top_level}]
set slice_def [input_file SLICE_DEF]
set slice_lef [input_file SLICE_LEF]
set routed [expr {[info exists env(ROUTED)] && $env(ROUTED) eq "1"}]

set platform $env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_lef $slice_lef
read_def $top_def

# Outline targets
# Each configuration's figures come from the outline table in the
# specification's section on the six-slice derivative, one row a top, with
# its columns cut where the table's rule of = signs breaks (the last one
# runs on to the end of the line). A blank cell sets no limit.
set spec [input_file SPEC]
set channel [open $spec]
set spec_lines [split [read $channel] "\n"]
close $channel
set header [lsearch -regexp $spec_lines {^Configuration\s+Slices\s+Aspect\s}]
if {$header < 1} { error "$spec: no outline table (Configuration, Slices, Aspect ...)" }
set spans {}
foreach {start end} [join [regexp -all -indices -inline {=+} [lindex $spec_lines [expr {$header - 1}]]]] {
    lappend spans [list $start $end]
}
if {[llength $spans] != 6} { error "$spec: the outline table has [llength $spans] columns, 6 expected" }
lset spans end 1 end
proc limit {text pattern} {
    set text [string map {, ""} [string trim $text]]
    if {$text eq ""} { return "" }
    if {![regexp "^$pattern\$" $text -> value]} { error "outline table: cannot read '$text'" }
    return $value
}
set targets {}
foreach line [lrange $spec_lines [expr {$header + 2}] end] {
    if {[regexp {^=+(\s+=+)*\s*$} $line]} break
    set cells [lmap span $spans {string trim [string range $line {*}$span]}]
    lassign $cells name slices aspect area spine channel_width
    if {![regexp {^([0-9.]+) to ([0-9.]+):1$} $aspect -> aspect_low aspect_high]} {
        error "outline table: cannot read the aspect '$aspect' of $name"
    }
    dict set targets [string trim $name `] [dict create slices [limit $slices {([0-9]+)}] \
        aspect [list $aspect_low $aspect_high] area [limit $area {at most ([0-9.]+)}] \
        spine [limit $spine {at most ([0-9.]+)}] channel [limit $channel_width {at most ([0-9.]+)}]]
}
if {![dict exists $targets $top_module]} { error "$spec: no outline targets for $top_module" }
set target [dict get $targets $top_module]
foreach key {slices channel} {
    if {[dict get $target $key] eq ""} { error "$spec: no $key figure for $top_module" }
}

# The derivative's netlist holds its slices under its instance of the top.
set prefix [expr {$top_module eq "phuket_afq" ? "" : "u_afq."}]

set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0
if {[$block getName] ne $top_module} { error "$top_def holds [$block getName], not $top_module" }

proc verdict {target ok detail} {
    global failures
    puts "check-top-floorplan: [expr {$ok ? "pass" : "fail"}] $target: $detail"
    if {!$ok} { incr failures }
}

proc um {value} {
    global unit
    return [format %.2f [expr {$value / $unit}]]
}

# Slice utilization
# Standard cells and macros over the slice's core, taken as the rows'
# bounding box, with taps, fill and decaps left out. The slice's outline
# allows for the growth from the clock tree and repair, so the target of 54%
# holds for the finished slice, and earlier stages show their figure only.
set channel [open $slice_def]
set text [read $channel]
close $channel
set x0 ""
foreach {match site_name x y count step} [regexp -all -inline -line {^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)} $text] {
    set x1 [expr {$x + $count * $step}]
    if {$x0 eq ""} {
        lassign [list $x $y $x1 $y] x0 y0 xmax ymax
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set xmax [expr {max($xmax, $x1)}]
    set ymax [expr {max($ymax, $y)}]
}
if {$x0 eq ""} { error "$slice_def: no ROW statements" }
set row_height ""
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} { set row_height [$site getHeight] }
}
if {$row_height eq ""} { error "$slice_def: no LEF site $site_name" }
set core [expr {double($xmax - $x0) * ($ymax + $row_height - $y0)}]
if {![regexp {(?w)^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS} $text -> declared components]} {
    error "$slice_def: no COMPONENTS section"
}
set area 0.0
set count 0
foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    incr count
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "$slice_def: no LEF macro for $master" }
    if {[string match TAPCELL* $master] || [$cell getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
}
if {$count != $declared} { error "$slice_def: COMPONENTS says $declared, found $count" }
set slice_utilization [expr {100.0 * $area / $core}]
set detail [format "%.1f%% of the slice core in %s (54 +- 1)" $slice_utilization [file tail $slice_def]]
if {$routed} {
    verdict slice_utilization [expr {abs($slice_utilization - 54.0) <= 1.0}] $detail
} else {
    puts "check-top-floorplan: info slice_utilization: $detail, judged on the finished slice"
}

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign [dict get $target aspect] aspect_low aspect_high
verdict outline [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%s x %s um, %.2f:1 (%s to %s)" [um [$die dx]] [um [$die dy]] $aspect $aspect_low $aspect_high]
set area_limit [dict get $target area]
if {$area_limit ne ""} {
    set area [expr {double([$die dx]) * [$die dy] / $unit / $unit}]
    verdict die_area [expr {$area <= $area_limit}] [format "%.0f um2 (at most %.0f)" $area $area_limit]
}

# Slice rows
# The upper row holds the first half of the slices at R0 (u_slice_0 to
# u_slice_3 of eight), the lower row the rest mirrored (MX), so that both
# turn their south edges to the spine, each row west to east at one height.
set slice_count [dict get $target slices]
set row_length [expr {$slice_count / 2}]
set slice_names {}
for {set index 0} {$index < $slice_count} {incr index} {
    lappend slice_names ${prefix}u_slice_$index
}
set rows [list upper [lrange $slice_names 0 [expr {$row_length - 1}]] lower [lrange $slice_names $row_length end]]
set missing {}
foreach name $slice_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "afq_slice"} { lappend missing $name }
}
set extra {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "afq_slice" && [$inst getName] ni $slice_names} { lappend extra [$inst getName] }
}
set detail "[expr {$slice_count - [llength $missing]}] of $slice_count slices placed [lrange $missing 0 2]"
if {[llength $extra]} { append detail ", [llength $extra] more: [lrange $extra 0 2]" }
verdict slices [expr {[llength $missing] == 0 && [llength $extra] == 0}] $detail
if {[llength $missing]} {
    error "$failures floorplan targets failed"
}

set wrong {}
set channels {}
foreach {row names} $rows {
    set expected [expr {$row eq "upper" ? "R0" : "MX"}]
    set heights {}
    foreach name $names {
        set inst [$block findInst $name]
        if {[$inst getOrient] ne $expected} { lappend wrong "$name [$inst getOrient]" }
        lappend heights [[$inst getBBox] yMin]
    }
    if {[llength [lsort -unique $heights]] != 1} { lappend wrong "$row row not at one height" }
    foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
        set gap [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]
        lappend channels $west $east $gap
    }
}
verdict orientation [expr {[llength $wrong] == 0}] \
    "upper row R0, lower row MX: [expr {[llength $wrong] ? [join $wrong {, }] : {as required}}]"

set widest 0
set narrowest ""
set detail {}
foreach {west east gap} $channels {
    lappend detail [um $gap]
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
}
set channel_limit [dict get $target channel]
verdict channels [expr {$widest <= $channel_limit * $unit && $narrowest > 0}] \
    "[join $detail { }] um between neighbours (above 0, at most $channel_limit)"

set upper_low [[[$block findInst [lindex [dict get $rows upper] 0]] getBBox] yMin]
set lower_high [[[$block findInst [lindex [dict get $rows lower] 0]] getBBox] yMax]
set spine [expr {$upper_low - $lower_high}]
set spine_limit [dict get $target spine]
if {$spine_limit eq ""} {
    verdict spine [expr {$spine > 0}] "[um $spine] um between the rows"
} else {
    verdict spine [expr {$spine > 0 && $spine <= round($spine_limit * $unit)}] \
        "[um $spine] um between the rows (above 0, at most $spine_limit)"
}

# Pins
# The clock at the middle of the north edge, the queue manager's and the
# register port's pins on the west edge, the transmit engine's on the east
# edge, and both groups within the spine's height.
proc pin_box {term} {
    set pin [lindex [$term getBPins] 0]
    if {$pin eq ""} { return {} }
    set box [lindex [$pin getBoxes] 0]
    if {$box eq ""} { return {} }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getRoutingLevel]]
}

set clock [$block findBTerm clk]
set box [expr {$clock eq "NULL" ? {} : [pin_box $clock]}]
if {$box eq ""} {
    verdict clock_pin 0 "clk has no pin"
} else {
    lassign $box x0 y0 x1 y1
    set offset [expr {abs(($x0 + $x1) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
    verdict clock_pin [expr {$y1 == [$die yMax] && $offset <= $unit}] \
        "clk [um $offset] um from the middle, [expr {$y1 == [$die yMax] ? {on} : {off}}] the north edge (within 1)"
}

set misplaced {}
set counted 0
set high_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [pin_box $term]
    if {$box eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $box x0 y0 x1 y1 level
    if {$level > 7} { lappend high_pins "$name on level $level" }
    if {$name eq "clk"} continue
    incr counted
    if {[regexp {^(enq_|reg_|rst_n$|scan_en$|scan_in)} $name]} {
        set side west
        set ok [expr {$x0 == [$die xMin]}]
    } elseif {[regexp {^(deq_|scan_out)} $name]} {
        set side east
        set ok [expr {$x1 == [$die xMax]}]
    } else {
        lappend misplaced "$name belongs to no side"
        continue
    }
    if {!$ok} {
        lappend misplaced "$name not $side"
    } elseif {$y0 < $lower_high || $y1 > $upper_low} {
        lappend misplaced "$name outside the spine"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $counted > 0}] \
    "$counted pins, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# Routing layers
# Signals on M1 to M7 in the pins, the routed wires and the top's layout
# scripts, and the supply mesh on M8 and M9.
set channel [open $top_def]
set text [read $channel]
close $channel
set signal_levels {}
if {[regexp {(?w)^NETS\s+\d+\s*;(.*?)^END NETS} $text -> nets]} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $nets] {
        dict incr signal_levels [string range $layer 1 end]
    }
} else {
    error "$top_def: no NETS section"
}
set supply_layers {}
if {[regexp {(?w)^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS} $text -> special]} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $special] {
        dict incr supply_layers $layer
    }
}
set settings {}
foreach script [glob -nocomplain flow/phuket_afq/*.tcl] {
    set channel [open $script]
    set source [read $channel]
    close $channel
    foreach kind {signal clock} {
        foreach {match top} [regexp -all -inline "set_routing_layers\[^\n\]*?-$kind\\s+M\[0-9\]+-M(\[0-9\]+)" $source] {
            lappend settings "[file tail $script] $kind M$top"
            if {$top > 7} { lappend high_pins "[file tail $script] routes ${kind}s to M$top" }
        }
    }
}
if {![llength $settings]} { lappend high_pins "no set_routing_layers in flow/phuket_afq" }
set wired_levels [lsort -integer [dict keys $signal_levels]]
foreach level $wired_levels {
    if {$level > 7} { lappend high_pins "[dict get $signal_levels $level] signal wires on M$level" }
}
if {$routed && ![llength $wired_levels]} { lappend high_pins "no signal wiring in a routed DEF" }
verdict signal_layers [expr {[llength $high_pins] == 0}] \
    "wires on [expr {[llength $wired_levels] ? "M[join $wired_levels {, M}]" : {no layer yet}}], settings [join $settings {, }] [lrange $high_pins 0 2]"
verdict supply_mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "supply wiring on [join [lsort [dict keys $supply_layers]] {, }] (M8 and M9 needed)"

# Spare and revision cells
# The standard-cell area is the spine and the end margins, the rows outside
# the slices' 1.08 um halos and the blockages.
source scripts/check_spares.tcl
check_spares $spec $top_level 1.08 [list $lower_high $upper_low] $prefix
check_revision_cells $prefix

if {$failures} {
    error "$failures floorplan targets failed"
}
puts "check-top-floorplan: all targets met"
