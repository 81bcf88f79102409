# Picture of the placed top, from its DEF, with the slices as their abstract

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/afq_slice/afq_slice.lef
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
save_image -width [expr {[info exists env(WIDTH)] ? $env(WIDTH) : 2000}] $env(IMAGE)
