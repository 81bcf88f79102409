# Paths between slices and through the spine
# Each group is a list of -through lists. A slice pin is a hierarchical pin,
# so paths are found through it rather than from or to it.
proc slice_pins {instances patterns {direction ""}} {
    set found {}
    foreach instance $instances {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] {
                if {[string first / [string range [get_full_name $pin] [string length $instance/] end]] >= 0} continue
                if {$direction eq "" || [get_property $pin direction] eq $direction} { lappend found $pin }
            }
        }
    }
    if {![llength $found]} { error "no slice pin matches $patterns on $instances" }
    return $found
}

proc worst_path {delay throughs} {
    set options {}
    foreach through $throughs { lappend options -through $through }
    set path [lindex [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return "" }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

# The upper row holds the first half of the slices, each row from west to
# east.
set row_length [expr {[llength $slices] / 2}]
set upper [lrange $slices 0 [expr {$row_length - 1}]]
set lower [lrange $slices $row_length end]
set row_heads [list [lindex $upper 0] [lindex $lower 0]]
set row_ends [list [lindex $upper end] [lindex $lower end]]
set merge_data {mrg_*_valid mrg_*_desc[*] mrg_*_round[*] mrg_*_pend mrg_*_prio[*]}
set south_inputs {rst_n rnd_adv rnd_round[*] rnd_quantum[*] csr_req csr_write csr_flow[*] csr_wdata[*]}
set south_outputs {init_done rnd_mask[*] rnd_toggle rnd_blocked rnd_room csr_ack csr_rdata[*]}
if {$mode eq "func"} {
    set groups [list \
        "enqueue hops between slices" [list [slice_pins $slices {enq_e_valid enq_e_desc[*]}] \
                                          [slice_pins $slices {enq_w_valid enq_w_desc[*]}]] \
        "merge hops between slices" [list [slice_pins $slices $merge_data output] \
                                        [slice_pins $slices $merge_data input]] \
        "merge ready between slices" [list [slice_pins $slices mrg_w_ready] [slice_pins $slices mrg_e_ready]] \
        "ingress to row heads" [list [slice_pins $row_heads {enq_w_valid enq_w_desc[*]}]] \
        "row ends to final merge" [list [slice_pins $row_ends $merge_data output]] \
        "final merge to row ends" [list [slice_pins $row_ends mrg_e_ready]] \
        "spine to upper slices" [list [slice_pins $upper $south_inputs]] \
        "spine to lower slices" [list [slice_pins $lower $south_inputs]] \
        "upper slices to spine" [list [slice_pins $upper $south_outputs]] \
        "lower slices to spine" [list [slice_pins $lower $south_outputs]]]
} else {
    set groups [list \
        "scan hops between slices" [list [slice_pins $slices {scan_out[*]}] [slice_pins $slices {scan_in[*]}]] \
        "scan into row heads" [list [slice_pins $row_heads {scan_in[*]}]] \
        "scan out of row ends" [list [slice_pins $row_ends {scan_out[*]}]] \
        "scan enable into slices" [list [slice_pins $slices scan_en]]]
}
