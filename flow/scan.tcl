# Scan insertion on the database: flop swap after the floorplan, and
# stitching by location after a first global placement

# Swap every DFFHQN flop for SDFHx1 of the same threshold voltage. The scan
# flop has the same D, CLK and QN pins, so the function is unchanged while
# SE is low. The new instance takes the old name, so that registers still
# pair by name with the RTL.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_([LRS]+)$} $master_name -> vt]} continue
        set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
        set name [$inst getName]
        set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped for SDFHx1"
    return $swapped
}

# Stitch the scan flops into one chain for each scan_in/scan_out pair, by
# location: the flops are cut into horizontal bands of equal count, south to
# north, and each band is walked in columns, up one and down the next. A
# chain ends in a lockup latch (DLLx1), open while the clock is low, so that
# the next chain segment, in another slice or under another tree branch, has
# half a cycle of hold. A synchronizer's first stage is never the last flop
# before a latch or a port: the stage after it follows it in the chain.
proc stitch_scan_chains {chain_count clock_port column_width synchronizer_pattern} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [[$block findBTerm $clock_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set column [expr {round($column_width * [$block getDbUnitsPerMicron])}]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set band {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set index [expr {$x / $column}]
            set rank [expr {$index % 2 ? -$y : $y}]
            lappend band [list $inst $index $rank]
        }
        set band [lsort -integer -index 2 $band]
        set band [lsort -integer -index 1 $band]
        set order [keep_synchronizers_together [lmap flop $band {lindex $flop 0}] $synchronizer_pattern]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous [link_scan_chain $order $previous]

        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $previous
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        release_driver $out_net
        [$latch findITerm Q] connect $out_net
        lassign [[lindex $order end] getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts "scan: chain $chain holds [llength $order] flops and ends in [$latch getName]"
    }
}

# Each flop's scan input from the net before it, in the given order. The
# chain's last net is returned.
proc link_scan_chain {order previous} {
    set block [ord::get_db_block]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# The chain order, with each synchronizer's second stage moved right behind
# its first, so that the first stage feeds nothing but the second.
proc keep_synchronizers_together {order pattern} {
    if {$pattern eq ""} { return $order }
    set result {}
    set moved {}
    foreach inst $order {
        if {$inst in $moved} continue
        lappend result $inst
        if {![string match $pattern [$inst getName]]} continue
        set next [follower $inst]
        if {$next ne "" && $next ni $result} {
            lappend result $next
            lappend moved $next
        }
    }
    return $result
}

# The flop whose D pin the instance's output drives, if there is exactly one.
proc follower {inst} {
    set net [[$inst findITerm QN] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
            && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Remove the constant driver that synthesis left on an unused scan output,
# with the tie cell behind it once that drives nothing else.
proc release_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set sources {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend sources [$input getNet] }
        }
        odb::dbInst_destroy $inst
        foreach source $sources {
            set terms [$source getITerms]
            if {[llength $terms] != 1} continue
            set tie [[lindex $terms 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $source
            }
        }
    }
}
