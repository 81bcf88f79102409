Run 1: first slice synthesis and placement
==========================================

The first synthesis of the full slice gave 15,479 cells (3,517 registers, six
macros, 3,813 um2 with the macros), against the requirements' estimate of
about 22,000. The top synthesized to 6,068 cells with the slices as black
boxes, against about 12,000. With eight slices the design holds about 130,000
cells as synthesized, so ``NUM_SLICES`` stays at 8, the largest count the
architects accept and the one nearest the 188,000 of the requirements. No
logic was added to reach a size.

The core was sized from the synthesized cells with every flop counted as its
scan replacement (2,419 um2) and the macros (1,685 um2) at 54%, which gave
106.65 x 71.28 um. Placement put 17,041 cells (plus 1,324 taps) at 56.3%.

=================== ==========
Figure              Value
=================== ==========
Setup WNS at SS     +1.2 ps
Setup WNS, routed   +5.3 ps (global-route estimate)
TNS                 0
Overflow            0
Scan chains         879, 879, 879, 880 flops
=================== ==========

The five worst paths all ran from ``mrg_w_prio[0]`` into ``u_merge.mrg_e_prio``,
the merge compare that the plan puts between the west pins and the east
register. They met with 1.2 to 3.2 ps under the 300 ps input budget.
