# phuket_afq_1ghz, mode func: the eight-slice top at 1 GHz (ps, fF)
# The port budgets stay in ps as at 850 MHz: the neighbours' output and
# input delays do not shrink with this block's clock.

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
set_case_analysis 0 [get_ports scan_en]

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
# scan_in reaches only scan inputs, which scan_en = 0 shuts, so its delay bounds nothing here.
# scan_out leaves a lockup latch that opens at the falling edge, which leaves it 250 ps.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
