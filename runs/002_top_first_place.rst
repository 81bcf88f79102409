Run 2: first top placement
==========================

The top placed eight copies of the placed slice's abstract (108.81 x 73.44 um)
in two rows with 10.37 um channels, the lower row mirrored. The top's own
logic needs only a 4 um spine at 50%, so the 2.5:1 outline sets the spine at
37.8 um and the die at 487.08 x 194.94 um. Spine rows are 7.4% used.

The first placement stopped at its last check: the synchronizer's first flop
was an unconstrained endpoint, because ``rst_n`` had a maximum delay but no
launch clock. A zero input delay on ``rst_n`` fixed it, and the maximum delay
still bounds the wire.

Timing-driven placement had put 18 buffers into the channels on the merge
links between slices. The nets between slices are now left alone, and the
merge hop keeps 162 ps without buffers.

=============================== ============
Figure                          Value
=============================== ============
Setup WNS at SS                 +45.0 ps
Setup WNS at global route       +36.9 ps
Hold WNS (estimate)             +44.9 ps
Overflow                        0
Row ends into the final merge   +77.8 ps
=============================== ============

Timing used the placed slice's views, with no clock tree at either level.
