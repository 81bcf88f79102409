Phuket-AFQ release 1.1
======================

Release 1.1 is the Phuket-AFQ scheduler of commit 2817f55: the same RTL as
release 1.0 (frozen at commit 7d0b471), laid out again so that crosstalk is
bounded at sign-off, with the testbench and the interface closing most of
release 1.0's open items. It is one hard block, ``phuket_afq``, with its
eight ``afq_slice`` partitions placed and routed inside it, in ASAP7 at
850 MHz.

Changes against 1.0
-------------------

Crosstalk, as the specification's timing section and the integration
notes describe it:

* ``make checks`` now includes the crosstalk bound. Each level and both
  together are timed on sign-off's own extraction with every coupling
  capacitance counted twice for setup at SS and not at all for hold at FF,
  and the check fails on negative slack. The bound must leave 10 ps of setup
  and 5 ps of hold. On the 1.0 layout it left the slice 0.1 ps and flat
  timing 12.1 ps (run 17).
* At the top, every signal net that spans 40 um or more runs at twice the
  spacing (3,379 nets), which halved the top's share of coupling to 23% of
  its wire capacitance. The slice repairs setup at global routing to 30 ps
  and spaces its late nets (run 18).
* The slice's timing views limit every input but ``clk`` to 118 ps edges,
  the router's own noise threshold, so the top sharpens the nets among the
  slices, and sign-off's electrical check holds them. The slowest is now
  103 ps, against 189 ps and 111 inputs over the threshold in 1.0.

Function and verification, the RTL unchanged:

* The interface states how far a slice's output can run ahead of round
  order: a descriptor filed in its own round's FIFO is issued after at most
  22 - 4k later-round descriptors of its slice, k being its place in the
  row. The testbench checks it in ``ring``, ``advance`` and ``fairness``.
* The merge tie test (the merge priority bit) is in ``advance``, and the
  scrub's bound under load is tested through ``FLOW[f]`` in ``idle``. The
  slice's mutant draw now catches 30 of 30 and 19 of 20.

Budgets and outline:

* Three slice port budgets follow flat timing: ``scan_in``'s minimum in mode
  ``shift`` is -20 ps, the south outputs hold 20 ps past the clock, and
  ``mrg_e_*``'s maximum is 930 ps. The integration notes' budget table gives
  each margin.
* Synthesis reads the slice's constraints, so the slice came out one site
  wider (111.94 x 75.60 um) and the die 499.61 x 200.07 um, within the
  outline goals.

Sign-off
--------

From a clean checkout of commit 2817f55 with an empty build folder,
``make signoff`` rebuilt both levels to GDS in 41 minutes and ran the
sign-off command on each and then the project's own checks (run 19). The
release bars then passed at both levels (run 20).

========================= =============== =============== ===============
Figure                    ``afq_slice``   ``phuket_afq``  1.0 (slice/top)
========================= =============== =============== ===============
Verdict (run 19)          PASS, 28 checks PASS, 29 checks same
Verdict with release bars PASS, 29 checks PASS, 30 checks same
Setup, func, SS           +54.2 ps        +65.1 ps        +25.6 / +63.8
Hold, func, FF            +10.1 ps        +10.7 ps        +10.4 / +10.5
Setup, shift, SS          +851.3 ps       +457.6 ps       +844.5 / +469.5
Crosstalk bound, setup    +30.1 ps        +28.8 ps        +0.1 / +27.9
Crosstalk bound, hold     +6.6 ps         +10.6 ps        +6.2 / +10.6
Static drop, worst rail   0.28%           1.45%           0.33 / 1.48%
Power at TT (estimate)    19.7 mW         160.7 mW        19.9 / 162.1
Placed cells              18,152          8,282           18,207 / 7,913
Outline (um)              111.94 x 75.60  499.61 x 200.07 111.89 x 75.60 /
                                                          499.39 x 199.80
========================= =============== =============== ===============

Flat timing across both levels, the project's own check, passed at SS and FF
in both modes: +45.6 ps of setup at SS and +9.8 ps of hold at FF in mode
``func`` (+28.8 ps and +8.0 ps under the crosstalk bound). The throughput
is 850.3 million descriptors a second and the west-to-east latency 16
cycles.

Hand-off
--------

The views are those of release 1.0, rebuilt from the new layout: GDS (the
top with the slices merged), LEF, Liberty at SS, TT and FF, the routed
netlist, SPEF at both corners and the SDC of both modes, for each level.
From a clean checkout of commit 2817f55 with an empty ``HOME`` and an empty
build folder, ``make handoff`` built and gathered them all in 172 s on 4
threads. The slice's GDS, LEF, Liberty views and netlist, and the top's
GDS and netlist, equal those of run 19's build, which wrote no timing views
of the top. The integration notes list each view with its use.

Known limits and open items
---------------------------

* Glitch noise is analysed by no tool here. Edge rates, spacing and timing
  windows stand against it. The bound also leaves out neighbours whose edges
  are faster than the victim's, for which its margin stands.
* The SRAM macros have a typical Liberty view only and no layout, so every
  figure that rests on them (macro timing at SS and FF, power, drop) is an
  estimate, and their inside is in no DRC or trace.
* ASAP7 has no antenna rules and no LVS deck: sign-off traces the GDS's
  metal and vias to the cells' pins and extracts no device.
* Capture with ``scan_en`` switching at the functional clock is timed only by
  the layout's own constraints.
* Mutation survivors: slice mutant 108, argued equivalent without a proof,
  and top mutants 2 and 17 (a merge priority bit and a bit of the scrub
  pointer's reset value, both in slice 7).
* The read-ahead bound is reached only at the row ends, and its check acts
  only in the runs that know each descriptor's round. The scrub test under
  load takes the interface's forced visit rate as given.
* The thinnest budget margins are the slices' ``mrg_e_*`` outputs, +14.1 ps
  maximum and +5.1 ps minimum.
