# The H-tree's last wire into u_slice_3 loaded as by a long detour (fF)
set_load 200 [get_nets -of_objects [get_pins u_slice_3/clk]]
