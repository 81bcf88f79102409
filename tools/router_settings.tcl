# Router settings beyond OpenROAD's command set, read by each layout stage
# after its database

# Noise cures at the tops
# By default the router buffers nets that run among or over hardened blocks
# against crosstalk from switching neighbours. At the top that put about
# 2,800 buffers on spine nets at global routing and cost 63 ps of setup.
# Sign-off times without crosstalk and no limit asks for these cures, so the
# top goes without them; slew, capacitance and fanout limits still hold.
if {$::env(LEVEL) in {phuket_afq phuket_afq6}} {
    set_signoff_parts -noise_cures 0
}
