# The tree's last wire into the east column (u_afq.u_slice_2 and
# u_afq.u_slice_5) loaded as by a long detour (fF)
set_load 200 [get_nets -of_objects [get_pins u_afq.u_slice_2/clk]]
