# One level's netlist with its parasitics, at one corner and in one mode
# The top takes its slices from their Liberty view of the corner, the slice
# is timed from its own netlist. Coupling capacitance is grounded with the
# factor COUPLING (1 unless set).

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    set path $::env($name)
    if {![file readable $path]} {
        error "missing $name file $path"
    }
    return $path
}

# A revised top (phuket_afq_eco1) is its base's design, and a level of the
# 1 GHz grade (afq_slice_1ghz) the module that it hardens.
set level $env(DESIGN_LEVEL)
set design [regsub {_(eco[0-9]+|1ghz)$} $level {}]
set corner $env(CORNER)
set mode $env(MODE)
if {$design ni {afq_slice phuket_afq phuket_afq6}} { error "unknown level '$level' (afq_slice, phuket_afq or phuket_afq6, a revised top or a 1 GHz level)" }
if {![dict exists {slow SS fast FF} $corner]} { error "unknown corner '$corner' (slow or fast)" }
if {$mode ni {func shift}} { error "unknown mode '$mode' (func or shift)" }
set process [dict get {slow SS fast FF} $corner]
set netlist [input_file NETLIST]
set parasitics [input_file SPEF]
set constraints [input_file SDC_$mode]
set coupling 1
if {[info exists env(COUPLING)] && $env(COUPLING) ne ""} { set coupling $env(COUPLING) }
set_thread_count $env(THREADS)

set platform $env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
foreach vt {LVT RVT SLVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $process]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$design ne "afq_slice"} {
    read_lef [input_file SLICE_LEF]
    read_liberty [input_file SLICE_LIB_$corner]
}

read_verilog $netlist
link_design $design

proc read_parasitics {factor} {
    read_spef -coupling_reduction_factor $factor $::parasitics
}
read_parasitics $coupling
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_parasitics $coupling

# Every driver but tie cells and outputs that drive nothing must be
# annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} continue
    set cell [get_cells -quiet [file dirname $pin]]
    if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    incr bare
}
set leaf_count [llength [get_cells *]]
set bare_share [expr {100.0 * $bare / $leaf_count}]
puts [format "%s: %s %s %s parasitics: %d drivers without parasitics, tie cells aside (%.3f%% of %d cells, at most 0.1%%)" \
          $check_name $level $corner $mode $bare $bare_share $leaf_count]
if {$bare_share > 0.1} {
    error "parasitics do not cover the netlist: $bare drivers without them"
}
