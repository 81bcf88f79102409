# Synthesis of one level, run by gatesyn
# Words: -top NAME -netlist FILE -sdc FILE -stages DIR -report DIR [-blackbox MODULE] [-threads N] -- RTL files

set option(-blackbox) {}
set option(-threads) 8
set rtl_files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "--"} {
        set rtl_files [lrange $argv [expr {$index + 1}] end]
        break
    }
    incr index
    set option($word) [lindex $argv $index]
}
foreach name {-top -netlist -sdc -stages -report} {
    if {![info exists option($name)]} { error "synth.tcl needs $name" }
}
file mkdir $option(-report)

set_thread_count $option(-threads)

# Libraries
# Slow corner, LVT and RVT only; SLVT comes in later by repair. The
# standard cells come first because the first library sets the units (ps, fF).
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {L R} {
    set suffix [string map {L LVT R RVT} $vt]
    lappend libraries \
        $platform/lib/NLDM/asap7sc7p5t_AO_${suffix}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${suffix}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${suffix}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${suffix}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${suffix}_SS_nldm_211120.lib.gz
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $platform/lef/fakeregfile_128x64.lef]

# Barred cells
# DFFHQx4 has no scan twin, so only DFFHQN flops may be mapped: the floorplan
# swaps each of them for SDFHx1, which has the same D, CLK and QN pins.
# Fractional drives are barred for pin access, as on the platform. Clock
# gates and latches come only from the RTL and the scan stitch.
set_dont_use {
    DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL* ICG*
    *x1p*_ASAP7_* *xp*_ASAP7_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Every register of the RTL keeps its name and its polarity, so that the
# equivalence and sign-off checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $option(-top) {*}$rtl_files
if {$option(-blackbox) ne ""} {
    read_rtl -blackbox $option(-blackbox)
}

link_design
read_sdc -read_dir /opt/signoff $option(-sdc)

# The macro clock gates stay even where an enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The metal revision's tie cells stay too, the unconnected ones included, as
# the base of a metal-only change.
set revision_ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*" *u_revision*]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

synthesize -stages $option(-stages)

report_results > $option(-report)/synth_results.txt
report_cell_usage > $option(-report)/synth_cells.txt
report_design_area > $option(-report)/synth_area.txt
report_checks -path_count 5 > $option(-report)/synth_timing.txt
write_netlist $option(-netlist)
