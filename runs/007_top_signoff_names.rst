Run 7: first whole sign-off of the top
======================================

The first whole run on the routed top failed in seven checks that all stopped
on one line of the netlist: the H-tree script had given seven clock nets the
names of the buffers that drive them, so the netlist reader refused the
routed top, and extraction dropped those nets' parasitics. The ``macros``
check also failed, because the slice's LEF had been rewritten after the top
was laid out, and the new slice outline left the top's M6 straps 44 nm from
the slices' M6 pins (28 routing markers).

The H-tree's nets were renamed, the top was rebuilt against the new slice
LEF, and the top's grid keeps a 0.5 um halo round each slice. The next run
passed all seven checks and ``macros``. Its two further misses were in the
configuration: the lockup latches needed an ``[[allow]]`` entry, and a reset
crossing entry for mode ``shift`` matched nothing.

The H-tree's taps arrived within 3.4 ps of each other at SS (156.1 to
159.5 ps) and 2.7 ps at FF.
