# afq_slice abstract: LEF and the Liberty view of the corner CORNER (slow, typical or fast)

source flow/common.tcl

set corner $env(CORNER)
set source_stage [expr {[info exists env(SOURCE)] ? $env(SOURCE) : "place"}]
set process [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
# One corner a session: with several loaded, every view would get the slow
# corner's clock to output, which hides hold misses at the top. The macro has
# a typical view only and is derated by the constraints.
read_db $build/$source_stage.odb
foreach vt {LVT RVT SLVT} {
    read_cell_libraries $process $vt
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
source $platform/setRC.tcl

# Constraints without port drivers
read_abstract_constraints $slice_sdc.func.sdc $corner

# Scan enable left free
# One view serves both of the top's modes. Without the case analysis the view
# gets setup and hold checks at scan_en, which the top's mode shift times and
# its mode func, holding scan_en at 0, leaves untimed.
unset_case_analysis [get_ports scan_en]

# Parasitics and clocks
# A routed database is extracted and timed through its tree. A placed one has
# ideal clocks, so its views carry no insertion delay yet.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name afq_slice_$corner -cell_name afq_slice $build/afq_slice_$corner.lib

# Edge limit at the inputs
# Nets among the slices run beside switching neighbours for up to the die's
# length, and the router takes edges slower than 118 ps there as open to
# noise. The view lets every input but the clock take 118 ps at most, so that
# the top's design repair sharpens just those nets and sign-off checks them.
set limited [limit_input_edges $build/afq_slice_$corner.lib 118 {clk}]
puts "abstract: $limited inputs limited to 118 ps edges"
puts "abstract: $corner view from $source_stage.odb ([expr {$routed ? "extracted" : "placement estimate"}])"

# Power estimate
# The slice's views carry no power, so the top's drop analysis takes each
# slice at this figure: the vectorless power at the typical corner, and 2 mW
# on top for each macro, as the specification budgets them.
if {$corner eq "typical"} {
    set macro_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { incr macro_count }
    }
    set power [expr {[lindex [sta::design_power [sta::cmd_corner]] 3] + 0.002 * $macro_count}]
    set file [open $build/afq_slice_power.txt w]
    puts $file [format %.4f $power]
    close $file
    puts [format "abstract: %.1f mW for the slice, %d macros included" [expr {1000 * $power}] $macro_count]
}

# The LEF is the same for every corner: the slow session writes it.
if {$corner ne "slow"} { exit }

# LEF abstract
# Every layer that the slice uses (M1 to M6) is closed over the whole block,
# so the top routes over it on M7 only and joins its supplies on the M6 pins.
set lef $build/afq_slice.lef
write_abstract_lef -bloat_occupied_layers $lef

# Pin sides, read back from the written LEF
# The top's floorplan relies on them: chain groups west and east, the clock,
# round and register ports south towards the spine, supplies on M6.
read_lef $lef
set master [[ord::get_db] findMaster afq_slice]
set block [ord::get_db_block]
set width [$master getWidth]
set height [$master getHeight]
set die [$block getDieArea]
set faults {}
if {$width != [$die dx] || $height != [$die dy]} {
    lappend faults "size [$master getWidth] x [$master getHeight] differs from the die"
}
set sides {
    west  {scan_in* enq_w_* mrg_w_*}
    east  {scan_out* enq_e_* mrg_e_*}
    south {clk rst_n slice_id* scan_en init_done rnd_* csr_*}
}
lappend faults {*}[abstract_pin_faults $master $sides M6]
if {[llength $faults]} {
    error "abstract LEF $lef: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
set unit [$block getDbUnitsPerMicron]
puts [format "abstract: %s, %.3f x %.3f um, every pin on its side" $lef \
          [expr {double($width) / $unit}] [expr {double($height) / $unit}]]
