# afq_slice finish: fill, final database, netlist, parasitics and constraints

source flow/common.tcl
source flow/afq_slice/corners.tcl

read_corner_stage route

place_fill_and_write_final

# Parasitics
# ASAP7 has one set of extraction rules, so both corners get the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build/afq_slice_$corner.spef
    read_spef -corner $corner $build/afq_slice_$corner.spef
}

# Timing as built, in mode func
set ::clock_tree_built 1
read_constraints $slice_sdc.func.sdc
report_timing_summary final
