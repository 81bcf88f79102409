# phuket_afq_1ghz, mode shift (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional ports keep their func budgets, which are easy at this period.

# West edge: descriptors from the queue manager
set_input_delay {*}$outside -max 530 [get_ports {enq_valid enq_desc[*]}]
set_input_delay {*}$outside -min 0 [get_ports {enq_valid enq_desc[*]}]
set_output_delay {*}$outside -max 530 [get_ports enq_ready]
set_output_delay {*}$outside -min 0 [get_ports enq_ready]

# West edge: register port
set_input_delay {*}$outside -max 600 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# East edge: descriptors to the transmit engine
set_output_delay {*}$outside -max 470 [get_ports {deq_valid deq_desc[*]}]
set_output_delay {*}$outside -min 0 [get_ports {deq_valid deq_desc[*]}]
set_input_delay {*}$outside -max 470 [get_ports deq_ready]
set_input_delay {*}$outside -min 0 [get_ports deq_ready]

# Reset
# rst_n is asynchronous and enters the two-flop synchronizer, so its wire
# is bounded to 600 ps and has no hold check.
# The zero input delay only gives the timer a launch point, so that the
# synchronizer's first flop is not an unconstrained endpoint.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan chain ports
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable
# scan_en is free in this mode, so that its paths to every scan flop and
# clock gate, here and through the spine in the slices, are timed, and the
# capture cycle with them. A register of the chip's scan controller on clk
# drives it. The chip gets 4000 ps for that register and its wires to our
# west edge, as at the scan chain ports, and the spine up to 1000 ps more to
# any slice, whose own constraints take scan_en at 5000 ps. Launched by a
# register, it changes no earlier than the mean clock, so the minimum is 0.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
