# Constraints of one mode as built, with the port budgets resolved against the finished tree

source flow/common.tcl

set level $env(LEVEL)
set mode $env(MODE)
set is_slice [string match afq_slice* $level]
if {$is_slice} {
    read_corner_stage final
} else {
    read_corner_stage final $slice_build/afq_slice
}
# A slice's parasitics carry its module's name, a top's its level's.
set spef_name [expr {$is_slice ? "afq_slice" : $level}]
foreach corner {slow fast} {
    read_spef -corner $corner $build/${spef_name}_$corner.spef
}

set ::clock_tree_built 1
# Each level reads its grade's constraints; both 850 MHz tops, and their
# revisions, read the eight-slice top's.
if {$is_slice} {
    read_constraints $slice_sdc.$mode.sdc
} else {
    read_constraints $top_sdc.$mode.sdc
}
write_sdc -map_hpins $build/$level.$mode.sdc
puts "mode_sdc: $build/$level.$mode.sdc"
