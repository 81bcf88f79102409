Run 34: release bars of the 1 GHz grade
========================================

``signoff run --release`` ran on both 1 GHz levels, one after the other,
on run 33's build (a clean checkout of commit 1a03707, with the 1 GHz top's
configuration of commit a91aa6e), with an empty ``HOME`` and a folder of
their own (``build/signoff_release/LEVEL``):

======================= ======= ========= ================================
Level                   Threads Time      Verdict
======================= ======= ========= ================================
``afq_slice_1ghz``      7       1,163 s   PASS, 29 checks
``phuket_afq_1ghz``     14      1,664 s   PASS, 30 checks
======================= ======= ========= ================================

Both runs compare every recorded figure with ``runs/signoff.csv``, as run
33 wrote it, and allow nothing open:

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS afq_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check read the slice's verdict from run 33's report,
on the same GDS and RTL, and its goals are the die area, the throughput of
1,000 M descriptors a second and the latency of at most 17 cycles. No other
level's files changed since run 29, whose release bars stand for the five
850 MHz levels.

On the same build, ``make handoff`` gathered the views of all seven levels
in ``build/handoff/`` (70 files, 82 s), the 1 GHz slice's and top's in
folders of their own.
