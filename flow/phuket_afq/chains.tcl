# Top scan chains: the top's own flops behind each row's slice chains

# Chain j runs from scan_in[j] through slice chain j mod 4 of every slice of
# its row, which the RTL joins, and leaves the row's last slice at the east
# end. The top's flops go in behind it, by location: eight bands of equal
# count from north to south, band j for chain j. Each chain runs west along
# the southern half of its band and back east along the northern half, so
# that it enters and leaves near the scan ports, and ends in a lockup latch
# (DLLx1). A synchronizer's second stage follows its first, so that no chain
# ends on a first stage.
proc stitch_top_chains {clock_port synchronizers} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out\[*\]}]]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -decreasing -index 2 $flops]
    set total [llength $flops]

    # Bands, with each second stage moved into the band of its first
    set bands {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        lappend bands [lmap flop [lrange $flops $first $last] {lindex $flop 0}]
    }
    set pairs {}
    foreach {first_stage second_stage} $synchronizers {
        set stages {}
        foreach pattern [list $first_stage $second_stage] {
            set found [lmap flop $flops {
                set inst [lindex $flop 0]
                if {![string match $pattern [$inst getName]]} continue
                set inst
            }]
            if {[llength $found] != 1} { error "synchronizer stage $pattern: [llength $found] flops match" }
            lappend stages [lindex $found 0]
        }
        dict set pairs {*}$stages
    }
    dict for {first second} $pairs {
        set bands [lmap band $bands {lsearch -all -inline -not -exact $band $second}]
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set band [lsort -integer -index 2 [lmap inst [lindex $bands $chain] {
            lassign [$inst getLocation] x y
            list $inst $x $y
        }]]
        set half [expr {[llength $band] / 2}]
        set walk [concat [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                      [lsort -integer -index 1 [lrange $band $half end]]]
        set order {}
        foreach entry $walk {
            set inst [lindex $entry 0]
            lappend order $inst
            if {[dict exists $pairs $inst]} { lappend order [dict get $pairs $inst] }
        }

        # The row's last slice drives scan_out[j], through the port's buffer.
        # Its pin now starts the top's segment, and the latch takes its net.
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [driver_of $out_net]
        if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
            set out_net [[[$driver getInst] findITerm A] getNet]
            set driver [driver_of $out_net]
        }
        if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
            error "scan_out\[$chain\] is not driven by a slice"
        }
        set slice_name [[$driver getInst] getName]
        set previous [odb::dbNet_create $block "${slice_name}_scan_out_$chain"]
        $driver disconnect
        $driver connect $previous
        set previous [link_scan_chain $order $previous]

        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $out_net
        lassign [[lindex $order end] getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts "scan: chain $chain takes [llength $order] top flops behind $slice_name and ends in [$latch getName]"
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
