Run 37: release bars of three levels of release 1.5
===================================================

``signoff run --release`` ran on run 36's build (a clean checkout of commit
6a5b62c), with an empty ``HOME`` and a folder of its own
(``build/signoff_release/LEVEL``), on the main product and both slices:

======================= ======= ========= ================================
Level                   Threads Time      Verdict
======================= ======= ========= ================================
``afq_slice``           7       1,267 s   PASS, 29 checks
``afq_slice_1ghz``      5       1,730 s   PASS, 29 checks
``phuket_afq_eco2``     10      1,998 s   PASS, 31 checks
======================= ======= ========= ================================

Each run compares every recorded figure with ``runs/signoff.csv`` as run 36
wrote it (18 items at each slice, 19 at the top), and allows nothing open::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS afq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    SIGNOFF PASS afq_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    SIGNOFF PASS phuket_afq_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The revised top's ``levels`` check read the slice's verdict from run 36's
report, on the same GDS and RTL. Not run: the release bars of
``phuket_afq``, ``phuket_afq_eco1``, ``phuket_afq6``, ``phuket_afq6_eco1``
and ``phuket_afq_1ghz``, which need about five more hours of runs at these
thread counts.
