# A merge hop from u_slice_1 to u_slice_2 loaded as by a wire some
# millimetres long (fF)
set_load 400 [get_nets -of_objects [get_pins {u_slice_2/mrg_w_desc[5]}]]
