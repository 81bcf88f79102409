# Set-up shared by the layout stages of every level

set build $env(BUILD)
set reports $build/reports
file mkdir $reports
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $env(THREADS)

# Libraries at the slow corner
# LVT and RVT as in synthesis. SLVT is left to a later timing repair.
proc read_libraries {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    foreach vt {LVT RVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Cells that repair and placement may not use
# As in synthesis, and the plain flops, which the scan swap has replaced.
proc bar_cells {} {
    set_dont_use {DFFHQx4_* DFFHQN* DFFL* DFFASR* DHL* ICG* *x1p*_ASAP7_* *xp*_ASAP7_*}
}

# Constraints, read strictly
# A query that matches nothing stops the stage, so that no constraint is
# silently lost.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::loose_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {"-quiet" ni $args && [llength $found] == 0} {
                error "constraint query 'QUERY $args' matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename $query {}
        rename ::loose_$query $query
    }
    if {$failed} { error $message }
}

proc read_stage {name} {
    global build platform
    read_libraries
    read_db $build/$name.odb
    source $platform/setRC.tcl
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}
