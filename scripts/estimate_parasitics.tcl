# Netlist and estimated parasitics of an unfinished layout stage, for flat timing

set layout $env(LAYOUT)
set parasitics $env(SPEF)
set netlist $env(NETLIST)
if {![file readable $layout]} { error "missing layout $layout" }

set platform $env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
foreach vt {LVT RVT SLVT} {
    foreach name {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
        SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[info exists env(SLICE_LEF)]} {
    read_lef $env(SLICE_LEF)
    read_liberty $env(SLICE_LIB)
}

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
source $platform/setRC.tcl

# No constraints are read: a net that case analysis holds constant would
# be left out of the estimate, and the flat run times every mode.
file mkdir [file dirname $parasitics] [file dirname $netlist]
estimate_parasitics -placement -spef_file $parasitics
write_verilog $netlist
puts "estimate: $netlist and $parasitics from $layout"
