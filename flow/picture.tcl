# Picture of a placed level, from its DEF

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $env(DEF)

# The supply straps would hide the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

# A finished layout's signal wires would hide the cells as well:
# SIGNAL_WIRES=0 leaves them out, so that the spares show.
if {[info exists env(SIGNAL_WIRES)] && !$env(SIGNAL_WIRES)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# Spare logic cells and spare flops in two highlight colours
# Selection needs the GUI, which the picture starts offscreen and leaves
# once the image is saved.
gui::show [list apply {{image width} {
    foreach kind {tie inv buf nand2 nor2 ao21 oa21 xor2} {
        select -type Inst -name spare_*_$kind -highlight 0
    }
    select -type Inst -name spare_*_flop -highlight 2
    save_image -width $width $image
}} $env(IMAGE) [expr {[info exists env(WIDTH)] ? $env(WIDTH) : 1600}]] false
