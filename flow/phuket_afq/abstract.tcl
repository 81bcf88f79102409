# phuket_afq abstract: LEF and the Liberty view of the corner CORNER (slow, typical or fast)

source flow/common.tcl

set corner $env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
# One corner a session, as for the slice: with several loaded, every view
# would get the slow corner's clock to output. The slices are timed by their
# own view of the same corner.
read_db $build/final.odb
set cell_libraries {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt {LVT RVT SLVT} {
    foreach name $cell_libraries {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $process]
    }
}
read_liberty build/afq_slice/afq_slice_$corner.lib
source $platform/setRC.tcl

# Parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Constraints without port drivers
# The timing model would count the clock port's driving cell into every arc,
# so the views come from a copy of the func constraints without the
# set_driving_cell lines. The port budgets count from the mean arrival of
# the built tree, as in the constraints that the finish stage writes.
set file [open constraints/phuket_afq.func.sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] ""]
close $file
set abstract_sdc $build/abstract_$corner.sdc
set file [open $abstract_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_constraints $abstract_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing model
set liberty $build/phuket_afq_$corner.lib
write_timing_model -library_name phuket_afq_$corner -cell_name phuket_afq $liberty

# Model pins, read back from the written Liberty
# Every port must be a pin, and the clock pin must carry the insertion delay
# that the chip's tree is to allow for.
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
set clock_pin [string range $text [string first {pin("clk")} $text] end]
set clock_pin [string range $clock_pin 0 [string first {pin("} $clock_pin 1]]
foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![string match "*timing_type : $type;*" $clock_pin]} { lappend faults "clk has no $type" }
}
if {[llength $faults]} {
    error "timing model $liberty: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
puts "abstract: $corner view, [llength $pins] pins, one for each port, clock tree delay on clk"

# The LEF is the same for every corner: the slow session writes it.
if {$corner ne "slow"} { exit }

# LEF abstract
# Every layer in use is closed over the whole block, so the chip routes over
# it only above M9 and feeds the supplies on the M9 pins.
set lef $build/phuket_afq.lef
write_abstract_lef -bloat_occupied_layers $lef

# Pin sides and supply pins, read back from the written LEF
# The chip's floorplan relies on them: descriptors in at the west end of the
# spine and out at the east end, the register port, reset and scan inputs
# west, scan outputs east, the clock north.
read_lef $lef
set master [[ord::get_db] findMaster phuket_afq]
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
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pin [$master findMTerm $name]
    if {$pin eq "NULL"} {
        lappend faults "$name is missing"
        continue
    }
    if {[$pin getIoType] ne [$term getIoType]} {
        lappend faults "$name is [$pin getIoType], the block says [$term getIoType]"
    }
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    if {$expected eq ""} {
        lappend faults "$name belongs to no side"
        continue
    }
    set found {}
    foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0} { lappend found west }
            if {[$box xMax] == $width} { lappend found east }
            if {[$box yMin] == 0} { lappend found south }
            if {[$box yMax] == $height} { lappend found north }
        }
    }
    if {[lsort -unique $found] ne $expected} {
        lappend faults "$name lies on '[lsort -unique $found]', not $expected"
    }
}
foreach {net type} {VDD POWER VSS GROUND} {
    set pin [$master findMTerm $net]
    set layers {}
    if {$pin ne "NULL"} {
        foreach mpin [$pin getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    if {$pin eq "NULL" || [$pin getSigType] ne $type || [lsort -unique $layers] ne "M9"} {
        lappend faults "$net is not a $type pin on M9 alone (layers: [lsort -unique $layers])"
    } else {
        puts "abstract: $net has [llength $layers] straps on M9"
    }
}
set closed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "abstract: obstructions on [join $closed {, }]"
if {[llength $faults]} {
    error "abstract LEF $lef: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
set unit [$block getDbUnitsPerMicron]
puts [format "abstract: %s, %.3f x %.3f um, every pin on its side" $lef \
          [expr {double($width) / $unit}] [expr {double($height) / $unit}]]
