# afq_slice_1ghz, mode func: the slice at 1 GHz (ps, fF)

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

# The macro has a typical view only, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets at 1 GHz
# Each budget is what the neighbour takes of the cycle, counted from the
# slice's mean clock arrival, and the maxima follow flat timing of the
# 850 MHz layouts (release 1.3, run 28). Across each hop between slices the
# sender's output maximum and the receiver's input maximum add up to the
# period less the setup uncertainty plus at least 50 ps, for the taps' skew
# and the channel. Outputs to a neighbour hold 10 ps past the clock, which
# their registers give without delay cells, and inputs from one are held
# from 15 ps before it, so that 25 ps are left for the taps' skew (the
# specification, section Slice port budgets).

# West edge: enqueue chain and merge chain from the west neighbour
set_input_delay {*}$outside -max 500 [get_ports {enq_w_valid enq_w_desc[*]}]
set_input_delay {*}$outside -min -15 [get_ports {enq_w_valid enq_w_desc[*]}]
set_input_delay {*}$outside -max 300 [get_ports {mrg_w_valid mrg_w_desc[*] mrg_w_round[*] mrg_w_pend mrg_w_prio[*]}]
set_input_delay {*}$outside -min -15 [get_ports {mrg_w_valid mrg_w_desc[*] mrg_w_round[*] mrg_w_pend mrg_w_prio[*]}]
set_output_delay {*}$outside -max 550 [get_ports mrg_w_ready]
set_output_delay {*}$outside -min -10 [get_ports mrg_w_ready]

# East edge: enqueue chain and merge chain to the east neighbour
# The merge outputs feed the next slice's skid and, from the row ends, the
# final merge's compare, which took up to 901 ps behind them at 850 MHz. At
# 1 GHz the top's compare must finish 760 ps after the slice's clock, and
# the slice's clock to output within the 205 ps left.
set_output_delay {*}$outside -max 600 [get_ports {enq_e_valid enq_e_desc[*]}]
set_output_delay {*}$outside -min -10 [get_ports {enq_e_valid enq_e_desc[*]}]
set_output_delay {*}$outside -max 760 [get_ports {mrg_e_valid mrg_e_desc[*] mrg_e_round[*] mrg_e_pend mrg_e_prio[*]}]
set_output_delay {*}$outside -min -10 [get_ports {mrg_e_valid mrg_e_desc[*] mrg_e_round[*] mrg_e_pend mrg_e_prio[*]}]
set_input_delay {*}$outside -max 500 [get_ports mrg_e_ready]
set_input_delay {*}$outside -min -15 [get_ports mrg_e_ready]

# South edge: spine registers of the top
# The spine's wires to the farthest slices took up to 620 ps in and 550 ps
# out, and no input came earlier than 23 ps. The top's spine registers take
# the outputs up to 6 ps after the slice's mean clock, so each output must
# hold 20 ps past it.
set_input_delay {*}$outside -max 680 [get_ports {rst_n slice_id[*] rnd_adv rnd_round[*] rnd_quantum[*] csr_req csr_write csr_flow[*] csr_wdata[*]}]
set_input_delay {*}$outside -min 10 [get_ports {rst_n slice_id[*] rnd_adv rnd_round[*] rnd_quantum[*] csr_req csr_write csr_flow[*] csr_wdata[*]}]
set_output_delay {*}$outside -max 700 [get_ports {init_done rnd_mask[*] rnd_toggle rnd_blocked rnd_room csr_ack csr_rdata[*]}]
set_output_delay {*}$outside -min -20 [get_ports {init_done rnd_mask[*] rnd_toggle rnd_blocked rnd_room csr_ack csr_rdata[*]}]

# Scan chain ports
# scan_in reaches only scan inputs, which scan_en = 0 shuts, so its delay bounds nothing here.
# scan_out leaves a lockup latch that opens at the falling edge, which leaves it 250 ps.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
