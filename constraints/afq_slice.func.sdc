# afq_slice, mode func (ps, fF)

# Clock
create_clock -name clk -period 1176 [get_ports clk]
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

# West edge: enqueue chain and merge chain from the west neighbour
set_input_delay {*}$outside -max 500 [get_ports {enq_w_valid enq_w_desc[*]}]
set_input_delay {*}$outside -min -15 [get_ports {enq_w_valid enq_w_desc[*]}]
set_input_delay {*}$outside -max 300 [get_ports {mrg_w_valid mrg_w_desc[*] mrg_w_round[*] mrg_w_pend mrg_w_prio[*]}]
set_input_delay {*}$outside -min -15 [get_ports {mrg_w_valid mrg_w_desc[*] mrg_w_round[*] mrg_w_pend mrg_w_prio[*]}]
set_output_delay {*}$outside -max 700 [get_ports mrg_w_ready]
set_output_delay {*}$outside -min -10 [get_ports mrg_w_ready]

# East edge: enqueue chain and merge chain to the east neighbour
# The merge output budget follows flat timing, where the final merge's
# compare took 906 ps of the cycle behind the row ends once the top's long
# nets were spaced.
set_output_delay {*}$outside -max 700 [get_ports {enq_e_valid enq_e_desc[*]}]
set_output_delay {*}$outside -min -10 [get_ports {enq_e_valid enq_e_desc[*]}]
set_output_delay {*}$outside -max 930 [get_ports {mrg_e_valid mrg_e_desc[*] mrg_e_round[*] mrg_e_pend mrg_e_prio[*]}]
set_output_delay {*}$outside -min -10 [get_ports {mrg_e_valid mrg_e_desc[*] mrg_e_round[*] mrg_e_pend mrg_e_prio[*]}]
set_input_delay {*}$outside -max 500 [get_ports mrg_e_ready]
set_input_delay {*}$outside -min -15 [get_ports mrg_e_ready]

# South edge: spine registers of the top
# Budgets from flat timing at SS: the spine's wires to the farthest slices
# take up to 650 ps in and 750 ps out, so the slice keeps its inputs and
# outputs within the rest of the cycle. The top's spine registers take the
# outputs up to 6 ps after the slice's mean clock in flat timing, once the
# spine's nets had sharper edges, so each output must hold 20 ps past it.
set_input_delay {*}$outside -max 700 [get_ports {rst_n slice_id[*] rnd_adv rnd_round[*] rnd_quantum[*] csr_req csr_write csr_flow[*] csr_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id[*] rnd_adv rnd_round[*] rnd_quantum[*] csr_req csr_write csr_flow[*] csr_wdata[*]}]
set_output_delay {*}$outside -max 800 [get_ports {init_done rnd_mask[*] rnd_toggle rnd_blocked rnd_room csr_ack csr_rdata[*]}]
set_output_delay {*}$outside -min -20 [get_ports {init_done rnd_mask[*] rnd_toggle rnd_blocked rnd_room csr_ack csr_rdata[*]}]

# Scan chain ports
# scan_in reaches only scan inputs, which scan_en = 0 shuts, so its delay bounds nothing here.
# scan_out leaves a lockup latch that opens at the falling edge, which leaves it 250 ps.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
