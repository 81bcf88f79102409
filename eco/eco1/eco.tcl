# ECO 1 on a routed top: a QUANTUM write acknowledged at once, and revision 1

source flow/common.tcl
source flow/phuket_afq/corners.tcl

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

set state_0 [find_cell {u_reg_port\.state_q\\?\[0\\?\]}]
set state_2 [find_cell {u_reg_port\.state_q\\?\[2\\?\]}]
set request [find_cell {u_reg_port\.quantum_request\$}]
set revision_low [find_cell {u_revision\.u_low_0$}]
set revision_high [find_cell {u_revision\.u_high_0$}]

set request_next [pin_net $request D]
set state_0_next [pin_net $state_0 D]
set state_2_next [pin_net $state_2 D]
puts "eco: quantum_request D [$request_next getName], state_q\[0\] D [$state_0_next getName], state_q\[2\] D [$state_2_next getName]"

# The change in gates
# After a QUANTUM write the state register goes to GLOBAL (001) instead of
# QUANTUM_WAIT (100). That is the cycle in which quantum_request's D input r
# is 1, so with s the old next state:
#   state_q[2] next = s[2] and not r     (inverter, and OA21 with A1 = A2)
#   state_q[0] next = s[0] or r          (AO21 with A1 = A2)
# state_q[1] and the rest of the port stay as they are.

# Nearest spare group with a free inverter, AO21 and OA21
# A spare is free while its output drives nothing.
lassign [$state_0 getLocation] port_x port_y
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_tie$} [$inst getName] -> group]} continue
    set free 1
    foreach kind {inv ao21 oa21} {
        set spare [$block findInst ${group}_$kind]
        if {$spare eq "NULL" || [[$spare findITerm Y] getNet] ne "NULL"} { set free 0 }
    }
    if {!$free} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $port_x, $y - $port_y) / $unit}]
    if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
    }
}
if {$best eq ""} { error "eco: no spare group with a free inverter, AO21 and OA21" }
set inverter [$block findInst ${best}_inv]
set or_and [$block findInst ${best}_oa21]
set and_or [$block findInst ${best}_ao21]
set spare_tie_net [pin_net [$block findInst ${best}_tie] L]
puts [format "eco: spare group %s, %.1f um from the state register" $best $best_distance]

# Edits, inside an incremental global route
# Every net whose pins change loses its wire and is routed again. The
# spares, the revision cells and their nets are dont_touch in the base.
global_route -start_incremental
set eco_cells [list $inverter $or_and $and_or $revision_low $revision_high]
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

set request_next_n [new_net eco1_quantum_request_next_n]
set state_2_eco [new_net eco1_state_2_next]
set state_0_eco [new_net eco1_state_0_next]

move_pin $inverter A $request_next
[$inverter findITerm Y] connect $request_next_n

move_pin $or_and A1 $state_2_next
move_pin $or_and A2 $state_2_next
move_pin $or_and B $request_next_n
[$or_and findITerm Y] connect $state_2_eco
move_pin $state_2 D $state_2_eco

move_pin $and_or A1 $request_next
move_pin $and_or A2 $request_next
move_pin $and_or B $state_0_next
[$and_or findITerm Y] connect $state_0_eco
move_pin $state_0 D $state_0_eco

# Revision 1: the loads of ID bit 4 move to the tie-high
set revision_0_low [pin_net $revision_low L]
set revision_0_high [[$revision_high findITerm H] getNet]
if {$revision_0_high eq "NULL"} {
    set revision_0_high [new_net eco1_revision_0]
    [$revision_high findITerm H] connect $revision_0_high
}
set revision_loads 0
foreach term [$revision_0_low getITerms] {
    if {[$term getInst] eq $revision_low} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    move_pin $inst $pin $revision_0_high
    incr revision_loads
}
if {$revision_loads == 0} { error "eco: ID bit 4's tie-low drives nothing" }
puts "eco: $revision_loads loads of [$revision_0_low getName] moved to [$revision_0_high getName]"

foreach inst $eco_cells {
    $inst setDoNotTouch 1
}

# Wires of the changed nets
# Their new routes keep below M6, and none of them may have had wire there,
# since M6 and up must stay as they are.
set eco_nets [list $request_next $state_0_next $state_2_next $request_next_n $state_2_eco $state_0_eco \
                  $spare_tie_net $revision_0_low $revision_0_high]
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
puts "eco: [llength $eco_nets] nets to route, [expr {[llength $held] / 2}] held"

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

# Timing as built, in mode func
set ::clock_tree_built 1
read_constraints $top_sdc.func.sdc
report_tap_arrivals final
report_timing_summary final
