# A merge hop from u_slice_1 to u_slice_2 loaded as by a wire some
# millimetres long (fF). In release 1.1's layout 400 fF left the hop 112 ps
# of slack, so the case takes 1500.
set_load 1500 [get_nets -of_objects [get_pins {u_slice_2/mrg_w_desc[5]}]]
