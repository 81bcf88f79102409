# afq_slice_1ghz, mode shift (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Functional ports keep their func budgets. Mode func times the same paths
# against a tenth of this period, so its pairs bound the hops between slices
# in the capture cycle too, and the minima bound hold as in mode func.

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
# Each chain leaves the slice through a lockup latch, so scan_out changes
# after the falling edge, and the next slice's scan_in follows at about
# 5100 ps in flat timing. Its budget of 5500 ps and the 4600 ps that
# scan_out leaves outside add up to the period less the uncertainty plus
# 135 ps for the channel. The top clocks the next slice's first flop up to
# about 35 ps after this one, so scan_out must hold 100 ps past the edge.
# A row head takes scan_in straight from the top's port, with no latch
# between, and flat timing at FF saw it 1.3 ps before the registers' mean
# clock: its earliest arrival is budgeted at 20 ps before it.
set_input_delay {*}$outside -max 5500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -100 [get_ports {scan_out[*]}]

# Scan enable
# scan_en is free in this mode, so that its paths to every scan flop and
# clock gate are timed, and the capture cycle with them. The top's port takes
# it at 4000 ps and the spine may add up to 1000 ps, so it reaches the slice
# by 5000 ps. The minimum stays at the top's 0, which leaves the spine's own
# delay as hold margin.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
