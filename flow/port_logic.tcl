# Nets of a top's register port found by their logic function
# A net's function over a few registers is evaluated for every assignment of
# them at once: a signal is an integer whose bit k is its value under
# assignment k. Register i of the list is 1 in the assignments whose bit i is
# set, and a scan flop gives its inverse on QN.

# Value of each register in every assignment
proc logic_inputs {registers} {
    global logic_mask logic_table logic_depth
    set count [llength $registers]
    set size [expr {1 << $count}]
    set logic_mask [expr {(1 << $size) - 1}]
    array unset logic_table
    set logic_depth 0
    for {set index 0} {$index < $count} {incr index} {
        set run [expr {1 << $index}]
        set pattern [expr {((1 << $run) - 1) << $run}]
        for {set length [expr {2 * $run}]} {$length < $size} {set length [expr {2 * $length}]} {
            set pattern [expr {$pattern | ($pattern << $length)}]
        }
        set inst [lindex $registers $index]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { error "port logic: [$inst getName] drives nothing" }
        set logic_table([$net getName]) [expr {~$pattern & $logic_mask}]
    }
}

# Function of an output pin, as a Tcl expression over the cell's pins
proc pin_expression {master pin} {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    if {$lib_pin eq ""} { return "" }
    set function [get_property $lib_pin function]
    if {$function eq ""} { return "" }
    set expression [string map {* " & " + " | " ! "~" ^ " ^ "} $function]
    return [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $expression {$value(\1)}]
}

# Table of a net, or -1 where its logic reaches another register, a block or
# a port. Tables are compared as numbers only, since a string of one takes
# long to make.
proc net_table {net} {
    global logic_mask logic_table logic_depth
    set name [$net getName]
    if {[info exists logic_table($name)]} { return $logic_table($name) }
    set logic_table($name) -1
    if {$logic_depth > 24 || [llength [$net getBTerms]]} { return -1 }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return -1 }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return -1 }
    set expression [pin_expression [$master getName] [[$driver getMTerm] getName]]
    if {$expression eq ""} { return -1 }
    if {$expression eq "1"} { set expression {$logic_mask} }
    incr logic_depth
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        set table [expr {$input eq "NULL" ? -1 : [net_table $input]}]
        if {$table == -1} {
            incr logic_depth -1
            return -1
        }
        set value([[$iterm getMTerm] getName]) $table
    }
    incr logic_depth -1
    set logic_table($name) [expr "($expression) & \$logic_mask"]
    return $logic_table($name)
}

# Signal nets in the fan-in of some pins, through combinational cells
proc fanin_nets {pins {depth 8}} {
    set found [dict create]
    set front [lmap pin $pins {$pin getNet}]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $found [$net getName]]} continue
            dict set found [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set front $next
    }
    return [dict values $found]
}

# A register by the pattern of its name, which keeps the netlist's escapes
proc port_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "port logic: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}

# The port's decode and reset nets
# The registers are the address, state and write registers of the port and
# the three that make the top's resets. The reset term is that of the logic
# behind the port (the two delay registers), which is reset one edge after the
# port's own output register. The result lists, for each function that a
# STATUS read can need, the nets that have it: the read decode in GLOBAL with
# and without the reset term, the STATUS address, its upper and lower parts
# (each also inverted), either part already joined with the read decode, and
# the reset itself.
proc register_port_logic {prefix} {
    global logic_mask
    set port [string map {. \\.} $prefix]u_reg_port\\.
    set registers {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend registers [port_register "^${port}addr_q\\\\?\\\[$bit\\\\?\\\]"]
    }
    foreach bit {0 1 2} {
        lappend registers [port_register "^${port}state_q\\\\?\\\[$bit\\\\?\\\]"]
    }
    lappend registers [port_register "^${port}write_q\\$"]
    set top [string map {. \\.} $prefix]
    lappend registers [port_register "^${top}u_reset_sync\\.q\\$"]
    foreach bit {0 1} {
        lappend registers [port_register "^${top}reset_delay_q\\\\?\\\[$bit\\\\?\\\]"]
    }
    logic_inputs $registers

    # Inputs by name
    set names {}
    for {set bit 0} {$bit < 12} {incr bit} { lappend names a$bit }
    lappend names s0 s1 s2 write sync delay0 delay1
    foreach name $names register $registers {
        set table [net_table [[$register findITerm QN] getNet]]
        set signal($name) [expr {~$table & $logic_mask}]
    }
    set reset [expr {$signal(delay0) & $signal(delay1)}]
    set global_state [expr {~$signal(s2) & ~$signal(s1) & $signal(s0) & $logic_mask}]
    set read [expr {$global_state & ~$signal(write) & $logic_mask}]
    set low [expr {$signal(a0) & $signal(a1)}]
    set high $logic_mask
    for {set bit 2} {$bit < 12} {incr bit} { set high [expr {$high & ~$signal(a$bit)}] }
    set targets [dict create \
        status_read [expr {$read & $low & $high}] \
        status_read_reset [expr {$read & $low & $high & $reset}] \
        read_reset [expr {$read & $reset}] \
        read $read \
        status_address [expr {$low & $high}] \
        address_low $low \
        address_high $high \
        read_reset_low [expr {$read & $low & $reset}] \
        read_reset_high [expr {$read & $high & $reset}] \
        read_low [expr {$read & $low}] \
        read_high [expr {$read & $high}] \
        status_address_n [expr {~($low & $high) & $logic_mask}] \
        address_low_n [expr {~$low & $logic_mask}] \
        address_high_n [expr {~$high & $logic_mask}] \
        reset $reset]

    # Candidates: the fan-in of the port's registers
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "${prefix}u_reg_port.*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        set term [$inst findITerm D]
        if {$term ne "NULL"} { lappend pins $term }
    }
    set result [dict create]
    foreach net [fanin_nets $pins] {
        set table [net_table $net]
        if {$table == -1} continue
        dict for {name target} $targets {
            if {$table == $target} { dict lappend result $name $net }
        }
    }
    return $result
}

# Prefix of the register port's instance names: empty at the eight-slice
# top, the wrapped top's name in the derivative
proc port_prefix {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(.*)u_reg_port\.state_q} [$inst getName] -> prefix]} { return $prefix }
    }
    error "port logic: no register port"
}
