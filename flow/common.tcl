# Set-up shared by the layout stages of every level

set build $env(BUILD)
set reports $build/reports
file mkdir $reports
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $env(THREADS)

# Speed grade of the build
# The make file names them: the grade (empty at 850 MHz, 1ghz), the threshold flavours that the layout may use
# (LVT and RVT at 850 MHz; SLVT too at 1 GHz), the prefix of the level's
# constraint files, and at a top its module and the slice build whose views
# it takes. Without them a stage builds the 850 MHz levels.
proc grade_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set grade [grade_setting GRADE ""]
set thresholds [grade_setting THRESHOLDS {LVT RVT}]
set slice_sdc [grade_setting SLICE_SDC constraints/afq_slice]
set top_sdc [grade_setting TOP_SDC constraints/phuket_afq]
set slice_build [grade_setting SLICE_BUILD build/afq_slice]
set design_module [grade_setting DESIGN_MODULE $env(LEVEL)]

# Cell LEFs of the flavours in use: RVT, LVT, then SLVT where it is allowed
proc read_cell_lefs {} {
    global platform thresholds
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    if {"SLVT" in $thresholds} { read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef }
}

# Libraries at the slow corner
# The flavours of the speed grade: LVT and RVT as in synthesis, and SLVT
# for repair at 1 GHz.
proc read_libraries {} {
    global platform thresholds
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_cell_lefs
    read_lef $platform/lef/fakeregfile_128x64.lef
    foreach vt $thresholds {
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
    read_router_settings
}

# Router settings outside OpenROAD's command set, if the tool folder gives a
# file of them
proc read_router_settings {} {
    if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
        source $::env(ROUTER_SETTINGS)
    }
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Libraries of both late-stage corners
# Setup is repaired at SS and hold at FF, in one session. The macro has a
# typical view only, read into both corners and derated by the constraints.
# A hardened block, if given, comes in with its LEF and its view of each
# corner (BLOCK.lef and BLOCK_slow.lib).
proc read_corner_libraries {block} {
    global platform thresholds
    define_corners slow fast
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_cell_lefs
    read_lef $platform/lef/fakeregfile_128x64.lef
    if {$block ne ""} { read_lef $block.lef }
    foreach corner {slow fast} process {SS FF} {
        foreach vt $thresholds {
            read_cell_libraries $process $vt -corner $corner
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
        if {$block ne ""} { read_liberty -corner $corner ${block}_$corner.lib }
    }
}

proc read_cell_libraries {process vt args} {
    global platform
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $process]
    }
}

proc read_corner_stage {name {block ""}} {
    global build platform
    read_corner_libraries $block
    read_db $build/$name.odb
    source $platform/setRC.tcl
    read_router_settings
}

# Ports of a bus, by bit index
proc bits {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {![string match $pattern $name]} continue
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend found [list $name $index]
    }
    if {![llength $found]} { error "no port matches $pattern" }
    return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Supply nets
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Repair at both corners: setup at SS, hold at FF
proc repair_both_corners {} {
    global hold_margin
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    repair_timing -setup
}

proc legalize_placement {} {
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
}

# Placed timing at the slow corner
proc report_placed_timing {path_count} {
    global reports
    estimate_parasitics -placement
    report_worst_slack -max -digits 1 > $reports/place_wns.txt
    report_tns -digits 1 > $reports/place_tns.txt
    report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -digits 1 > $reports/place_setup.txt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/place_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
    report_design_area > $reports/place_area.txt
}

# Congestion by a global route estimate, on the routing layers already set
proc report_placed_congestion {} {
    global reports
    global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1 > $reports/place_grt_wns.txt
    report_tns -digits 1 > $reports/place_grt_tns.txt
}

# Repair on the global routes, which are then brought up to date
proc repair_global_routes {{setup_margin 0}} {
    global reports hold_margin
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
    estimate_parasitics -global_routing
}

# Wider spacing for nets that coupling slows
# Nets get the rule "spaced" (twice the spacing on the signal layers) if
# their pins span min_length um or more and, with a slack limit, if they lie
# on a setup path with less slack than that at the global routes' estimate.
# The nets are then routed globally anew under the rule.
proc space_nets {name min_length {slack_limit ""}} {
    global reports
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    if {[$block findNonDefaultRule spaced] in {"" NULL}} {
        create_ndr -name spaced -spacing {M2:M7 *2}
    }
    if {$slack_limit eq ""} {
        set candidates [$block getNets]
    } else {
        set candidates {}
        foreach path [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 100000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ni {output input}} continue
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} continue
                set db_net [$block findNet [get_full_name $net]]
                if {$db_net ne ""} { lappend candidates $db_net }
            }
        }
        set candidates [lsort -unique $candidates]
    }
    set spaced {}
    foreach net $candidates {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} continue
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
        if {$span < $min_length} continue
        assign_ndr -ndr spaced -net [$net getName]
        lappend spaced [list [$net getName] [format %.1f $span]]
    }
    set file [open $reports/${name}_spaced_nets.txt w]
    foreach entry $spaced { puts $file [join $entry " "] }
    close $file
    puts "$name: [llength $spaced] nets spaced, $reports/${name}_spaced_nets.txt"
    return [llength $spaced]
}

# Antennas
# The technology LEF has no antenna rules and the library no diode cell, so
# the check stands alone and is expected to find nothing.
proc check_route_antennas {routes} {
    global reports
    set antenna_count [check_antennas -report_file $reports/route_antennas.txt]
    puts "route: $antenna_count antenna violations on the $routes routes"
}

# Routed parasitics
# Extraction comes after the database is written, since it drops the
# router's patches. ASAP7 has one set of extraction rules, so both corners
# read the same parasitics.
proc read_route_parasitics {} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/route.spef
    }
}

# Fill, final database and the netlist without taps and fill
# Plain fill cells only, in both threshold flavours, since each gap takes the
# implant of its neighbours. Decap cells placed after routing can break the
# spacing to the wires.
proc place_fill_and_write_final {} {
    global build thresholds
    set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    if {"SLVT" in $thresholds} { lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    write_stage final
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $build/final.v
}

# Slack of every scene, with the mean clock arrival at its registers
proc write_scene_slacks {file} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $file [format "%-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f   mean clock arrival %6.1f" $name \
                        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
                        [mean_clock_arrival clk $name]]
    }
}

# Cell figures of the block: count, area, threshold flavours, hold and clock
# buffers. Macros, taps and fill are left out. Hold buffers are the cells
# that hold repair named hold*.
proc cell_figures {} {
    set figures [dict create cells 0 area 0.0 hold_area 0.0 hold_count 0 clock_count 0 L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $master_name]} continue
        dict incr figures cells
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        dict set figures area [expr {[dict get $figures area] + $cell_area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} { dict incr figures $vt }
        if {[string match hold* [$inst getName]]} {
            dict incr figures hold_count
            dict set figures hold_area [expr {[dict get $figures hold_area] + $cell_area}]
        }
        if {[string match clkbuf* [$inst getName]]} { dict incr figures clock_count }
    }
    return $figures
}

proc write_cell_figures {file figures} {
    dict with figures {}
    puts $file [format "threshold: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" $L $R $SL [expr {100.0 * $SL / $cells}]]
    puts $file [format "hold buffers %d, %.1f um2 (%.1f%% of cell area)" $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
}

proc write_stage_checks {stage} {
    global reports
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# Abstract constraints without port drivers
# The timing model would count the driving cell of the clock port into every
# arc (about 25 ps), so the views come from a copy of the func constraints
# with the set_driving_cell lines taken out. The parent supplies its own
# drivers.
proc read_abstract_constraints {sdc corner} {
    global build
    set file [open $sdc]
    set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] ""]
    close $file
    set abstract_sdc $build/abstract_$corner.sdc
    set file [open $abstract_sdc w]
    puts $file $constraints
    close $file
    read_constraints $abstract_sdc
}

# Edge limit at a block's inputs
# Rewrites a written Liberty view so that every input pin but those named
# takes edges of at most limit, where the view allowed slower ones.
proc limit_input_edges {liberty limit except} {
    set file [open $liberty]
    set lines [split [read $file] "\n"]
    close $file
    set pin ""
    set input 0
    set count 0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set input 0
        } elseif {[regexp {^\s*direction\s*:\s*input\s*;} $line]} {
            set input 1
        } elseif {$input && $pin ni $except
                  && [regexp {^(\s*)max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> indent value]} {
            if {$value > $limit} {
                set line [format "%smax_transition : %.5f;" $indent $limit]
            }
            incr count
            set input 0
        }
        lappend result $line
    }
    if {$count == 0} { error "limit_input_edges: no input pin with max_transition in $liberty" }
    set file [open $liberty w]
    puts -nonewline $file [join $result "\n"]
    close $file
    return $count
}

# Pins of a written LEF abstract
# Faults of the signal pins against the block's ports and the sides they
# must lie on, and of the supply pins, which must lie on the given layer
# alone.
proc abstract_pin_faults {master sides supply_layer} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    set height [$master getHeight]
    set faults {}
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
        if {$pin eq "NULL" || [$pin getSigType] ne $type || [lsort -unique $layers] ne $supply_layer} {
            lappend faults "$net is not a $type pin on $supply_layer alone (layers: [lsort -unique $layers])"
        } else {
            puts "abstract: $net has [llength $layers] straps on $supply_layer"
        }
    }
    return $faults
}
