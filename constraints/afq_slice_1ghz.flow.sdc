# afq_slice_1ghz, layout: mode func with scan_en free (ps, fF)

source constraints/afq_slice_1ghz.func.sdc

# Scan enable
# Placement and repair time the scan paths at the func clock too, so that
# scan_en gets a buffer tree and the shift paths get hold repair. Sign-off
# holds scan_en at 0 in mode func and times it at the shift clock in mode
# shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan input hold
# Mode shift takes a row head's scan_in up to 20 ps before the mean clock.
# The 850 MHz layout covered that with its 40 ps allowance on every input;
# at 1 GHz the inputs keep their own minima, so the layout pads the chain
# inputs to the shift mode's.
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
