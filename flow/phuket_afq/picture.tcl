# Picture of the placed top, from its DEF, with the slices as their abstract

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slice_build [expr {[info exists env(SLICE_BUILD)] && $env(SLICE_BUILD) ne "" ? $env(SLICE_BUILD) : "build/afq_slice"}]
read_lef $slice_build/afq_slice.lef
read_def $env(DEF)

# The M8 and M9 mesh would cover the whole die, so the picture leaves the
# supply wires and their pins out.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        }
    }
}

# A finished layout's signal wires would hide the cells as well:
# SIGNAL_WIRES=0 leaves them out, so that the spares show.
if {[info exists env(SIGNAL_WIRES)] && !$env(SIGNAL_WIRES)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# Spare logic cells, spare flops and revision tie cells in three highlight
# colours, the whole die or AREA (x0 y0 x1 y1 in microns)
# The tie cells are too small to see at this scale, so a label stands over
# each cluster of them. Selection needs the GUI, which the picture starts
# offscreen and leaves once the image is saved.
set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set revision {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_revision.u_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend revision [list [expr {[$box xMin] / $unit}] [expr {[$box yMax] / $unit}]]
    }
}
set labels {}
foreach point [lsort -real -index 0 $revision] {
    lassign $point x y
    if {[llength $labels] && $x - [lindex $labels end 0] < 5.0} {
        lset labels end 1 [expr {max([lindex $labels end 1], $y)}]
    } else {
        lappend labels [list $x $y]
    }
}
# AREA=port frames the 50 x 32 um around the register port's state register,
# where the metal changes take their spares.
set area [expr {[info exists env(AREA)] ? $env(AREA) : ""}]
if {$area eq "port"} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *u_reg_port.state_q* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / $unit}]
        lappend ys [expr {$y / $unit}]
    }
    set port_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set port_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set area [list [expr {$port_x - 25}] [expr {$port_y - 16}] [expr {$port_x + 25}] [expr {$port_y + 16}]]
}
gui::show [list apply {{image width labels area} {
    foreach kind {tie inv buf nand2 nor2 ao21 oa21 xor2} {
        select -type Inst -name spare_*_$kind -highlight 0
    }
    select -type Inst -name spare_*_flop -highlight 2
    if {[llength $labels]} {
        select -type Inst -name *u_revision.u_* -highlight 1
    }
    foreach label $labels {
        lassign $label x y
        add_label -position [list $x [expr {$y + 1.0}]] -anchor "bottom center" -color yellow -size 14 revision
    }
    if {$area eq ""} {
        save_image -width $width $image
    } else {
        save_image -area $area -width $width $image
    }
}} $env(IMAGE) [expr {[info exists env(WIDTH)] ? $env(WIDTH) : 2000}] $labels $area] false
