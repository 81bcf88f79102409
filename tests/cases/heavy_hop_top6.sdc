# A merge hop from u_afq.u_slice_1 to u_afq.u_slice_2 loaded as by a wire
# some millimetres long (fF), as in the eight-slice case
set_load 1500 [get_nets -of_objects [get_pins {u_afq.u_slice_2/mrg_w_desc[5]}]]
