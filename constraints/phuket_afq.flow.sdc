# phuket_afq, layout: mode func with scan_en free (ps, fF)

source constraints/phuket_afq.func.sdc

# Scan enable
# Placement and repair time the scan paths at the func clock too, so that
# scan_en gets a buffer tree and the shift paths get hold repair. Sign-off
# holds scan_en at 0 in mode func and times it at the shift clock in mode
# shift. The enable crosses the whole spine to every top flop and slice, so
# it arrives at 300 ps here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Register port
# The worst hold under the crosstalk bound at every top was at the register
# port: its reg_* inputs and the scan hop into it lost up to 9 ps to their
# neighbours, which repair counts as ground capacitance. The port's registers
# repair their hold to 8 ps beyond the other paths, by a hold uncertainty on
# their clock pins in the layout alone.
set_clock_uncertainty -hold 16 [get_pins *u_reg_port.*/CLK]
