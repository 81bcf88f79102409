# Constraints of one mode as built, with the port budgets resolved against the finished tree

source flow/common.tcl

set level $env(LEVEL)
set mode $env(MODE)
if {$level eq "afq_slice"} {
    read_corner_stage final
} else {
    read_corner_stage final build/afq_slice/afq_slice
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/${level}_$corner.spef
}

set ::clock_tree_built 1
# Both tops, and their revisions, read the eight-slice top's constraints.
if {$level eq "afq_slice"} {
    read_constraints constraints/afq_slice.$mode.sdc
} else {
    read_constraints constraints/phuket_afq.$mode.sdc
}
write_sdc -map_hpins $build/$level.$mode.sdc
puts "mode_sdc: $build/$level.$mode.sdc"
