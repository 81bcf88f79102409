# afq_slice power grid: M1 and M2 rails, M5 and M6 straps, macro straps on
# M4 joined to M5, supply pins on M6 for the top's drops

source flow/common.tcl

read_stage floorplan

connect_supplies

# Standard cell grid
# Rails follow the rows. The M5 straps cross the macros too, where the macro
# grid drops onto the macros' own M4 straps. M6 straps become the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -orient {R0 MY} \
    -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin must reach the grid before the cells are placed.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage pdn
