# Top and slice netlists linked flat, with both levels' parasitics, at one corner and in one mode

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

set corner $env(CORNER)
set mode $env(MODE)
set clocks $env(CLOCKS)
set top_level $env(TOP_LEVEL)
set slice_count $env(SLICE_COUNT)
if {![dict exists {slow SS fast FF} $corner]} { error "unknown corner '$corner' (slow or fast)" }
if {$mode ni {func shift}} { error "unknown mode '$mode' (func or shift)" }
if {$clocks ni {propagated ideal}} { error "unknown clock model '$clocks' (propagated or ideal)" }
set process [dict get {slow SS fast FF} $corner]
set slice_netlist [input_file SLICE_NETLIST]
set top_netlist [input_file TOP_NETLIST]
set slice_parasitics [input_file SLICE_SPEF]
set top_parasitics [input_file TOP_SPEF]
set constraints [input_file TOP_SDC_$mode]
set_thread_count $env(THREADS)

# Libraries of the corner
# Every threshold voltage is read, since timing repair may use SLVT. The
# slice's abstract is not read: the slice comes from its netlist.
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

# Netlists
# The hierarchy is kept, because a slice's parasitics are read by instance.
# Slices are numbered by the end of their names, since the derivative's
# netlist holds them under its instance of the top (u_afq.u_slice_0).
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier $top_level
set numbered {}
foreach cell [get_cells -quiet *] {
    if {![string match afq_slice* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {![regexp {(?:^|\.)u_slice_([0-9]+)$} $name -> index]} { error "slice $name has no number" }
    dict set numbered $index $name
}
set slices {}
for {set index 0} {$index < $slice_count} {incr index} {
    if {![dict exists $numbered $index]} {
        error "the top holds no slice u_slice_$index"
    }
    lappend slices [dict get $numbered $index]
}
if {[dict size $numbered] != $slice_count} {
    error "the top holds [dict size $numbered] slices, $slice_count expected"
}

# Parasitics, then constraints
# The top's file is read again after the constraints, because a load that
# the constraints set on a net is timed wrongly until its parasitics are
# read anew.
# Coupling capacitance is grounded with the factor COUPLING (1 unless set),
# for the crosstalk bound.
set coupling 1
if {[info exists env(COUPLING)] && $env(COUPLING) ne ""} { set coupling $env(COUPLING) }
proc read_parasitics {factor} {
    foreach slice $::slices {
        read_spef -path $slice -coupling_reduction_factor $factor $::slice_parasitics
    }
    read_spef -coupling_reduction_factor $factor $::top_parasitics
}
read_parasitics $coupling
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $constraints
if {[info exists env(EXTRA_SDC)] && $env(EXTRA_SDC) ne ""} {
    read_sdc [input_file EXTRA_SDC]
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
read_spef -coupling_reduction_factor $coupling $top_parasitics

# The slices' macros have a typical view only, so they get twice the cells'
# derate, as in the slice's own constraints. The top's constraints name no
# macro because the top holds none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Parasitic coverage
# Every driver must be annotated but for tie cells, whose nets only hold a
# constant, and outputs that drive nothing (an adder's unused carry). A
# netlist and a parasitics file of different layouts leave many nets bare.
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
set leaf_count [llength [get_cells -hier -filter "is_hierarchical == false" *]]
set bare_share [expr {100.0 * $bare / $leaf_count}]
puts [format "%s: %s %s parasitics: %d drivers without parasitics, tie cells aside (%.3f%% of %d cells, at most 0.1%%)" \
          $check_name $corner $mode $bare $bare_share $leaf_count]
if {$bare_share > 0.1} {
    error "parasitics do not cover the netlists: $bare drivers without them"
}
