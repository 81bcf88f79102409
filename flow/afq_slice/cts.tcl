# afq_slice clock tree, post-tree repair at both corners and legal placement

source flow/common.tcl
source flow/checks.tcl
source flow/afq_slice/corners.tcl

read_corner_stage place
read_constraints $slice_sdc.flow.sdc
bar_cells

# Clock tree
# Clock wires are estimated on M5, where the trunks will be routed, not at
# the platform's average of 51 ohm/um. The macros' clock pins stay on their
# gates' outputs: the tree builder buffers each gated net and balances the
# macro pins against the registers. LVT buffers keep insertion under the
# 200 ps that the clock plan gives the slice.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -max_skew 30
report_cts -out_file $reports/cts_tree.txt

# Port budgets against the built tree
read_tree_constraints
estimate_parasitics -placement
report_timing_summary cts_tree

# Repair at both corners
repair_both_corners

legalize_placement

write_stage cts

# Post-repair timing
estimate_parasitics -placement
report_timing_summary cts
check_constrained $reports/cts_unconstrained.txt
