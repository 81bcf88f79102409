# ECO 2 on a routed top at revision 1: a sticky drop flag in STATUS bit 4,
# and revision 2

source flow/common.tcl
source flow/phuket_afq/corners.tcl
source flow/port_logic.tcl

set base $env(BASE)
read_corner_libraries $slice_views/afq_slice
read_db $base/final.odb
source $platform/setRC.tcl
read_router_settings

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Cells by query
# Names keep the netlist's escapes, so brackets are matched with or without
# a backslash.
proc find_cell {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] cells match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set prefix [port_prefix]
set count_0 [find_cell "^${prefix}u_ingress\\.dropped_count\\\\?\\\[0\\\\?\\\]"]
set rdata_4 [find_cell "^${prefix}u_reg_port\\.reg_rdata\\\\?\\\[4\\\\?\\\]"]
set revision_low_0 [find_cell "^${prefix}u_revision\\.u_low_0\$"]
set revision_high_0 [find_cell "^${prefix}u_revision\\.u_high_0\$"]
set revision_low_1 [find_cell "^${prefix}u_revision\\.u_low_1\$"]
set revision_high_1 [find_cell "^${prefix}u_revision\\.u_high_1\$"]

set count_next [pin_net $count_0 D]
set count_out [pin_net $count_0 QN]
set rdata_next [pin_net $rdata_4 D]

# Register port's centre, as the floorplan check takes it
set sum_x 0.0
set sum_y 0.0
set state_cells 0
foreach inst [$block getInsts] {
    if {![string match "${prefix}u_reg_port.state_q*" [$inst getName]]} continue
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr state_cells
}
set port_x [expr {$sum_x / $state_cells}]
set port_y [expr {$sum_y / $state_cells}]

# Decode and reset nets by their function
# A STATUS read in GLOBAL, its reset term included, is the read decode's net
# ANDed with the STATUS address's. Synthesis may leave no net with the whole
# STATUS address, only its lower and upper parts, and a spare AO21 then
# joins them. Where several nets carry a function, the one with a pin nearest
# the port is taken.
set decode [register_port_logic $prefix]
set address_kinds [expr {[dict exists $decode status_address] ? {status_address} : {address_low address_high}}]
foreach kind [concat read_reset reset $address_kinds] {
    if {![dict exists $decode $kind]} { error "eco: no net of the base carries $kind" }
}
proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] pin_x pin_y
            set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}
set read_net [nearest_net [dict get $decode read_reset] $port_x $port_y]
set address_nets [lmap kind $address_kinds {nearest_net [dict get $decode $kind] $port_x $port_y}]
set reset_net [nearest_net [dict get $decode reset] $port_x $port_y]
puts "eco: read decode [$read_net getName], STATUS address [join [lmap net $address_nets {$net getName}] { and }], reset [$reset_net getName]"
puts "eco: dropped_count\[0\] D [$count_next getName] QN [$count_out getName], reg_rdata\[4\] D [$rdata_next getName]"

# The change in gates
# The spare flop f holds the flag, with QN = not f. With s a STATUS read in
# GLOBAL (reset term included) and d a counted drop, which is where bit 0 of
# DROPPED changes (its D differs from its output):
#   t           = s and f                  NOR2 (NAND2 of the decode, QN)
#   STATUS address, where split = low and high   AO21 with B on its tie
#   reg_rdata[4] next = old next or t      AO21 with A1 = A2
#   f next      = reset and (d or (f and not s))
#     not d     = XOR2 (count D, count QN)
#     not (f and not s) = XOR2 (QN, t)
#     d or (f and not s) = NAND2 of both, and the reset by OA21 with A1 = A2

# Spare cells within 20 um of the port, nearest first
# A logic spare is free while its output drives nothing, and a flop while
# its D is on its group's tie net.
set reach [expr {20.0 * $unit}]
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_tie$} [$inst getName] -> group]} continue
    set boxes {}
    foreach member [$block getInsts] {
        if {[string match ${group}_* [$member getName]]} { lappend boxes [$member getBBox] }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set distance [expr {hypot(($x0 + $x1) / 2.0 - $port_x, ($y0 + $y1) / 2.0 - $port_y)}]
    if {$distance <= $reach} { lappend groups [list $group $distance] }
}
set groups [lsort -real -index 1 $groups]
puts "eco: [llength $groups] spare groups within 20 um of the port: [join [lmap g $groups {format {%s %.1f um} {*}[list [lindex $g 0] [expr {[lindex $g 1] / $unit}]]}] {, }]"

set taken {}
proc take_spare {kind} {
    global block groups taken
    foreach entry $groups {
        set group [lindex $entry 0]
        set inst [$block findInst ${group}_$kind]
        if {$inst eq "NULL" || $inst in $taken} continue
        if {$kind eq "flop"} {
            if {[[[$inst findITerm D] getNet] getName] ne "${group}_low"} continue
        } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
            continue
        }
        lappend taken $inst
        return $inst
    }
    error "eco: no free spare $kind within 20 um of the register port"
}
set flop [take_spare flop]
set read_gate [take_spare nand2]
set flag_gate [take_spare nor2]
set rdata_gate [take_spare ao21]
set drop_gate [take_spare xor2]
set kept_gate [take_spare xor2]
set set_gate [take_spare nand2]
set next_gate [take_spare oa21]
set address_gate ""
if {[llength $address_nets] == 2} { set address_gate [take_spare ao21] }
puts "eco: spares [join [lmap inst $taken {$inst getName}] {, }]"

set flag_out [pin_net $flop QN]
set tie_nets [lsort -unique [lmap inst $taken {[[ord::get_db_block] findNet [regsub {_[a-z0-9]+$} [$inst getName] _low]] getName}]]

# Edits, inside an incremental global route
# Every net whose pins change loses its wire and is routed again. The logic
# spares, the revision cells and their nets are dont_touch in the base.
global_route -start_incremental
set eco_cells [concat $taken [list $revision_low_0 $revision_high_0 $revision_low_1 $revision_high_1]]
foreach inst $eco_cells {
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 0 }
    }
}

# Layers of a net's wire, vias' upper layers included
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend layers [[[$decoder getVia] getTopLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists already" }
    return $net
}

proc move_pin {inst pin net} {
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect $net
}

set read_n [new_net eco2_status_read_n]
set flag_read [new_net eco2_flag_read]
set rdata_eco [new_net eco2_rdata_4_next]
set drop_n [new_net eco2_drop_n]
set kept_n [new_net eco2_flag_kept_n]
set flag_set [new_net eco2_flag_set]
set flag_next [new_net eco2_flag_next]

if {$address_gate ne ""} {
    set address_net [new_net eco2_status_address]
    move_pin $address_gate A1 [lindex $address_nets 0]
    move_pin $address_gate A2 [lindex $address_nets 1]
    [$address_gate findITerm Y] connect $address_net
    set eco_new_nets [list $address_net]
} else {
    set address_net [lindex $address_nets 0]
    set eco_new_nets {}
}
move_pin $read_gate A $read_net
move_pin $read_gate B $address_net
[$read_gate findITerm Y] connect $read_n

move_pin $flag_gate A $read_n
move_pin $flag_gate B $flag_out
[$flag_gate findITerm Y] connect $flag_read

move_pin $rdata_gate A1 $flag_read
move_pin $rdata_gate A2 $flag_read
move_pin $rdata_gate B $rdata_next
[$rdata_gate findITerm Y] connect $rdata_eco
move_pin $rdata_4 D $rdata_eco

move_pin $drop_gate A $count_next
move_pin $drop_gate B $count_out
[$drop_gate findITerm Y] connect $drop_n

move_pin $kept_gate A $flag_out
move_pin $kept_gate B $flag_read
[$kept_gate findITerm Y] connect $kept_n

move_pin $set_gate A $drop_n
move_pin $set_gate B $kept_n
[$set_gate findITerm Y] connect $flag_set

move_pin $next_gate A1 $flag_set
move_pin $next_gate A2 $flag_set
move_pin $next_gate B $reset_net
[$next_gate findITerm Y] connect $flag_next
move_pin $flop D $flag_next

# Revision 2: the loads of ID bit 4 go back to its tie-low, those of bit 5
# to its tie-high
proc move_loads {from_tie from_pin to_tie to_pin name} {
    set from [pin_net $from_tie $from_pin]
    set to [[$to_tie findITerm $to_pin] getNet]
    if {$to eq "NULL"} {
        set to [new_net $name]
        [$to_tie findITerm $to_pin] connect $to
    }
    set loads 0
    foreach term [$from getITerms] {
        if {[$term getInst] eq $from_tie} continue
        move_pin [$term getInst] [[$term getMTerm] getName] $to
        incr loads
    }
    if {$loads == 0} { error "eco: [$from_tie getName] drives nothing" }
    puts "eco: $loads loads of [$from getName] moved to [$to getName]"
    return [list $from $to]
}
set revision_nets [concat \
    [move_loads $revision_high_0 H $revision_low_0 L eco2_revision_0] \
    [move_loads $revision_low_1 L $revision_high_1 H eco2_revision_1]]

foreach inst $eco_cells {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# Wires of the changed nets
# Their new routes keep below M6, and none of them may have had wire there,
# since M6 and up must stay as they are.
set eco_nets [concat [list $read_net $reset_net $count_next $count_out $rdata_next $flag_out \
                          $read_n $flag_read $rdata_eco $drop_n $kept_n $flag_set $flag_next] \
                  $address_nets $eco_new_nets [lmap name $tie_nets {$block findNet $name}] $revision_nets]
set eco_nets [lsort -unique $eco_nets]
set frozen_layers {M6 M7 M8 M9}
foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [wire_layers $wire] {
        if {$layer in $frozen_layers} { error "eco: [$net getName] has wire on $layer, which must not change" }
    }
    odb::dbWire_destroy $wire
}

# Every other net is held
# The router moves neighbouring wires to make room unless they are fixed, so
# every other routed net is fixed for the route and routed again afterwards.
set eco_names [lmap net $eco_nets {$net getName}]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $eco_names || [$net getWire] eq "NULL"} continue
    lappend held $net [$net getWireType]
    $net setWireType FIXED
}
puts "eco: [llength $eco_nets] nets to route, [expr {[llength $held] / 2}] held: [lsort $eco_names]"

keep_nets_on_layers M2-M5 [get_nets $eco_names]
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach {net type} $held {
    $net setWireType $type
}
if {[wiring_fault_count] != 0} { error "eco: the wiring has faults" }

# Revised database, netlist and parasitics
write_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} \
    $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build/$env(LEVEL)_$corner.spef
    read_spef -corner $corner $build/$env(LEVEL)_$corner.spef
}

# Timing as built, in mode func, and the new paths at both corners
set ::clock_tree_built 1
read_constraints $top_sdc.func.sdc
report_tap_arrivals final
report_timing_summary final
foreach {label pins} [list "flag to reg_rdata\[4\]" [get_pins -of_objects [get_cells [$rdata_4 getName]] -filter "name == D"] \
                          "into the flag" [get_pins [$flop getName]/D]] {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -to $pins] 0]
        puts [format "eco: %-18s %s slack %7.1f ps from %s" $label $delay [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]]]
    }
}
