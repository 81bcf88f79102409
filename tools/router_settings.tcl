# Router settings beyond OpenROAD's command set, read by each layout stage
# after its database

# Noise cures at the tops, revised ones included
# By default the router buffers nets that run among or over hardened blocks
# against crosstalk from switching neighbours. At the top that put about
# 2,800 buffers on spine nets at global routing and cost 63 ps of setup.
# Sign-off times without crosstalk and no limit asks for these cures, so the
# top goes without them; slew, capacitance and fanout limits still hold.
if {[string match phuket_afq* $::env(LEVEL)]} {
    set_signoff_parts -noise_cures 0
}

# Commands of the router's own that the ECO stage uses
# Layers for the nets that an ECO routes, and the count of opens, dead ends
# and rings in the wiring.
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

proc wiring_fault_count {} {
    return [check_wiring]
}
