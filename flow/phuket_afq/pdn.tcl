# Top power grid: rails and straps in the rows, drops to the slices, M8 and M9 mesh

source flow/common.tcl

read_stage floorplan

connect_supplies

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $unit}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $unit}]

# Top grid
# The slices close M1 to M6 over their whole outline, so the rails and the
# M5 and M6 straps stop at their edges and only M7 and up cross them. The
# M8 and M9 mesh is where the package's bumps feed the block; M9 becomes the
# pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0

# M8 and M9 mesh
# These layers carry nothing else, so each net takes about a third of them.
# No strap may be wider than 2 um, so the straps are 2 um wide and 1.2 um
# apart, which clears the 1 um spacing of wide metal. M8 interleaves the
# nets strap by strap. M9 groups them into columns of seven straps (21.2 um)
# that alternate between VDD and VSS every 25 um, centred in the die, so
# that a 16 um bump over the middle of a column touches its own net alone.
# The column count is kept even, so that both nets get as many columns and,
# under the checkerboard of bumps, as many bumps. The strap count limits
# the repeats of each net's column, or a narrow die would take a part of one
# more at its east end.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0
set strap_pitch 3.2
set column_straps 7
set column_pitch 25.0
set column_count [expr {int(floor(($die_width - 2 * 12.0) / $column_pitch)) + 1}]
set column_count [expr {$column_count - $column_count % 2}]
set column_width [expr {$strap_pitch * ($column_straps - 1) + 2.0}]
set first_column [expr {($die_width - ($column_count - 1) * $column_pitch) / 2.0}]
set offset [expr {$first_column - $column_width / 2.0 + 1.0 - $core_x}]
set net_columns [expr {$column_count / 2}]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch [expr {2 * $column_pitch}] \
    -offset $offset -nets [lrepeat $column_straps VDD] -number_of_straps $net_columns
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch [expr {2 * $column_pitch}] \
    -offset [expr {$offset + $column_pitch}] -nets [lrepeat $column_straps VSS] -number_of_straps $net_columns
puts [format "pdn: %d M9 columns of %d straps, %.1f um wide, from x = %.3f um" \
          $column_count $column_straps $column_width $first_column]

# Vias above M5
# Left to itself the grid generator puts V6 cuts 34 nm apart where the rule
# deck wants 45, and its V8 arrays fail the GDS check, so these connections
# get an explicit cut pitch. V7 takes the same pitch as V6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slice drops
# Each slice's VDD and VSS pins are its M6 straps. The top's M7 straps cross
# them and take vias onto every crossing of the same net. The halo keeps the
# top's own M6 straps 0.5 um off the slices' edges: cut at the edge, they
# ended 44 nm from the slice's M6 pins, where wide metal needs 72 nm.
define_pdn_grid -name slices -macro -cells afq_slice -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

pdngen

# Every supply pin, the slices' too, must reach the grid before the cells
# are placed.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage pdn
