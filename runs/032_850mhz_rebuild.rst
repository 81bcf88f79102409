Run 32: the 850 MHz levels rebuilt after the grade's script changes
=====================================================================

The layout scripts now take the speed grade from the make file (threshold
flavours, constraint prefix, slice build, top module), the revision cells
are placed beside whichever tie of each pair is connected, and the 1 GHz
top's route stage repairs with a margin and spaces late nets. Every one of
those changes keeps the 850 MHz settings as its default or applies only
when a grade is named. To show that, a fresh checkout of commit 204e609
with an empty build folder rebuilt the 850 MHz levels on 8 threads, as run
28 did, one make call at a time:

=============================================== ====== ======
Call                                            Time   Exit
=============================================== ====== ======
``make views-slice``                            111 s  0
``make views-top TOP_LEVEL=phuket_afq``         138 s  0
``make views-top TOP_LEVEL=phuket_afq6``        125 s  0
``make eco`` (both revised tops)                137 s  0
=============================================== ====== ======

Every final DEF and GDS has run 28's SHA-256:

=================================== ================== =====
File                                SHA-256 (first 16) Match
=================================== ================== =====
``afq_slice/final.def``             bfc0f83f4e2bcb67   yes
``afq_slice/afq_slice.gds``         55bde0368f53d87f   yes
``phuket_afq/final.def``            309f1d57f457775d   yes
``phuket_afq/final.gds``            7ee615df45c2b8f0   yes
``phuket_afq6/final.def``           a16fb26a4f082baf   yes
``phuket_afq6/final.gds``           e2633cbd5f5f98ae   yes
``phuket_afq_eco1/final.def``       4878a335aecab912   yes
``phuket_afq_eco1/final.gds``       38cd535d42b68ea0   yes
``phuket_afq6_eco1/final.def``      2ef55ea2c3758c87   yes
``phuket_afq6_eco1/final.gds``      2a0edf8eb6956169   yes
=================================== ================== =====

The stage databases of the slice and both tops (floorplan, power grid,
placement, tree, route and finish), the slice's netlist, LEF, slow
Liberty view and power estimate, the eight-slice top's netlist and both
ECO change reports match run 28's too. The ECO stage again added, removed,
resized and moved no cell and rerouted nine nets at each top.

Only the layout was compared here. The sign-off of these levels is that of
the clean run of all seven configurations.
