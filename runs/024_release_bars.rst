Run 24: the release bars of release 1.2
=======================================

With run 23's figures recorded in ``runs/signoff.csv`` (commit 963f36b,
which adds only that file to 90bedaf), ``signoff run --release`` ran on run
23's build through ``make signoff-slice signoff-tops
SIGNOFF_ARGS=--release``, the slice first, in 55 minutes. A release run
compares every main figure with the record and allows no open item:

    SIGNOFF PASS afq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS phuket_afq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS phuket_afq6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at every level (18, 19 and 19 figures within
2% of run 23), and the figures equalled run 23's: setup +54.2, +65.1 and
+92.6 ps at SS, hold +10.1, +10.7 and +12.5 ps at FF, 19.7, 160.7 and
121.2 mW.

From a clean checkout of 963f36b with an empty ``HOME`` and an empty build
folder, ``make handoff`` rebuilt all three levels and gathered their views
in 238 s on 8 threads. Every level's GDS and netlist, the tops' SPEF and the
slice's LEF and Liberty views equal those of run 23's build. CI (``.ci/run``
from a clean clone with an empty ``HOME``) passed on 963f36b in 891 s, with
the release runs sharing the machine. ``make checks-bad`` on run 23's build
showed every check of both tops failing on its planted fault.

The derivative's worst paths of each mode and check are in
:doc:`024_worst_paths`. Its setup at SS is inside the final merge's lower
skid buffer, from a stored round to the minimum it keeps (+92.6 ps), and its
hold at FF an input of the register port (``reg_wdata[3]``, +12.5 ps). Flat
timing's worst setup is a slice's own head prefetch (+52.0 ps, as in every
slice), and its worst hold a scan input of a merge skid inside a slice
(+9.8 ps).
