Run 21: first layout of the six-slice derivative
=================================================

Commit 6d4d2f9 builds the derivative with the top's own scripts, which now
take the slice count from the netlist: ``make top TOP_LEVEL=phuket_afq6``
on 8 threads, from synthesis to GDS in under two minutes. The floorplan log
gives the outline:

    outline: 1476 flops, cells with scan 945.2 um2; spine for cells 5.01 um, for wiring 29.16 um -> 29.16 um
    outline: 6 slices, 111.942 x 75.600 um, channels 10.368 um, die 377.298 x 190.620 um (1.98:1)
    htree: clk at x 188.624, spine centre 188.700 95.340, quarters , columns 66.348 188.700 311.004, nodes 127.536 249.864 249.864 um

The first try ran the power grid's M9 columns on to a part of one more VDD
column at the east end, since a strap set repeats over the whole core. The
bump script caught it (two VDD columns side by side), and each net's strap
set is now limited to its column count: seven columns of seven straps a net.
The bump array then has six rows and 21 pads a net.

Global routing ended with no overflow. Its layer use over the whole die, at
the first route and after the spacing rule of release 1.1 (the eight-slice
top's in parentheses, run 19):

===== ================ =================
Layer First route      Spaced
===== ================ =================
M2    4.7% (4.3%)      17.5% (16.7%)
M4    10.7% (10.0%)    23.9% (23.1%)
M6    8.8% (8.0%)      20.4% (18.5%)
M7    0.5% (0.4%)      1.5% (1.3%)
===== ================ =================

Counted on the routed DEF, the busiest vertical cut of the spine crosses
282 nets on M2, M4 and M6 (x = 160 um), against 293 in the eight-slice
spine (x = 130 um). The picture shows the top's cells in clusters at the
ingress and register port, the round controller and the final merge, with
the spine's rows about 10% filled (``place_spine_use.txt``).

The router's detailed route reported no DRC violation. The flow's own
timing after the finish stage, beside the eight-slice top's:

=================================== ================== ==================
Figure                              ``phuket_afq6``    ``phuket_afq``
=================================== ================== ==================
Setup at SS / hold at FF (flow)     +66.4 / +11.4 ps   +45.6 / +11.3 ps
Tap arrivals at SS (late)           128.8 to 129.7 ps  167.6 to 169.8 ps
Tap spread at SS / FF               0.9 / 1.2 ps       2.3 / 1.8 ps
Top registers at SS, mean (spread)  311.4 (24.0) ps    325.7 (14.1) ps
Cells, area                         7,788, 1,118 um2   8,282, 1,168 um2
Hold buffers                        365, 2.7%          277, 2.1%
=================================== ================== ==================

Sign-off on the same layout with every check but the bench's
(``signoff run signoff/phuket_afq6.toml --only ...``) passed 23 checks
and failed ``levels`` only, since the build's slice run was older than the
slice's GDS:

    FAIL  levels       0 of 1 items passed, 0 s
    figures: synth_cells=5880 die_area_um2=71921 ... setup_slack_ns=0.090043 hold_slack_ns=0.010631
    PASS  drc          3 of 3 items passed, 938 s

Its setup slack is +90.0 ps at SS and its hold slack +10.6 ps at FF; the
DRC deck found nothing. The drop (0.40%) and power (3.0 mW) of this run
leave the slices' power out, because the bench did not run, and are not
figures of the derivative.

The eight-slice slice and top rebuilt from the same commit to the same
final DEF and GDS as release 1.1 (SHA-256 ``366b0cb5...`` and
``a1cf5ecd...``, as run 19's).
