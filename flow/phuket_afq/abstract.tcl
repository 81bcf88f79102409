# Top abstract: LEF and the Liberty view of the corner CORNER (slow, typical or fast)

source flow/common.tcl

set level $env(LEVEL)
set corner $env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
# One corner a session, as for the slice: with several loaded, every view
# would get the slow corner's clock to output. The slices are timed by their
# own view of the same corner.
read_db $build/final.odb
foreach vt {LVT RVT SLVT} {
    read_cell_libraries $process $vt
}
read_liberty $slice_build/afq_slice_$corner.lib
source $platform/setRC.tcl

# Parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Constraints without port drivers
# The port budgets count from the mean arrival of the built tree, as in the
# constraints that the finish stage writes.
set ::clock_tree_built 1
read_abstract_constraints $top_sdc.func.sdc $corner
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Scan enable left free
# One view serves both of the chip's modes, as the slice's does. Under the
# func constraints' case analysis the view would carry no setup or hold
# check at scan_en, which the chip's mode shift must time.
unset_case_analysis [get_ports scan_en]

# Timing model
# The cell is named after the design, so that a revised top's view takes the
# base's place.
set liberty $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name [[ord::get_db_block] getName] $liberty

# Model pins, read back from the written Liberty
# Every port must be a pin, the clock pin must carry the insertion delay
# that the chip's tree is to allow for, and scan_en its setup and hold
# checks against clk.
proc liberty_pin {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} { return "" }
    set depth 0
    set index [string first "\{" $text $start]
    while {$index >= 0 && $index < [string length $text]} {
        set char [string index $text $index]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}" && [incr depth -1] == 0} break
        incr index
    }
    return [string range $text $start $index]
}

set file [open $liberty]
set text [read $file]
close $file
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]]
set pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*pin\("([^"]+)"\)} $text] { set name }]]
set faults {}
foreach name $ports {
    if {$name ni $pins} { lappend faults "port $name is no pin" }
}
foreach name $pins {
    if {$name ni $ports} { lappend faults "pin $name is no port" }
}
set clock_pin [liberty_pin $text clk]
foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![string match "*timing_type : $type;*" $clock_pin]} { lappend faults "clk has no $type" }
}
set scan_enable_pin [liberty_pin $text scan_en]
set check {timing\s*\(\s*\)\s*\{[^{}]*related_pin\s*:\s*"clk"\s*;[^{}]*timing_type\s*:\s*TYPE\s*;}
foreach type {setup_rising hold_rising} {
    if {![regexp [string map [list TYPE $type] $check] $scan_enable_pin]} {
        lappend faults "scan_en has no $type check against clk"
    }
}
if {[llength $faults]} {
    error "timing model $liberty: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
puts "abstract: $corner view, [llength $pins] pins, one for each port, clock tree delay on clk, setup and hold at scan_en"

# The LEF is the same for every corner: the slow session writes it.
if {$corner ne "slow"} { exit }

# LEF abstract
# Every layer in use is closed over the whole block, so the chip routes over
# it only above M9 and feeds the supplies on the M9 pins.
set lef $build/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# Pin sides and supply pins, read back from the written LEF
# The chip's floorplan relies on them: descriptors in at the west end of the
# spine and out at the east end, the register port, reset and scan inputs
# west, scan outputs east, the clock north.
read_lef $lef
set master [[ord::get_db] findMaster [$block getName]]
set width [$master getWidth]
set height [$master getHeight]
set die [$block getDieArea]
if {$width != [$die dx] || $height != [$die dy]} {
    lappend faults "size $width x $height differs from the die"
}
set sides {
    west  {scan_in* enq_* reg_* rst_n scan_en}
    east  {scan_out* deq_*}
    north {clk}
}
lappend faults {*}[abstract_pin_faults $master $sides M9]
set closed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "abstract: obstructions on [join $closed {, }]"
if {[llength $faults]} {
    error "abstract LEF $lef: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
set unit [$block getDbUnitsPerMicron]
puts [format "abstract: %s, %.3f x %.3f um, every pin on its side" $lef \
          [expr {double($width) / $unit}] [expr {double($height) / $unit}]]
