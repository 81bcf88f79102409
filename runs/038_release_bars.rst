Run 38: release bars of the other five levels of release 1.5
=============================================================

``signoff run --release`` ran on run 36's build (a clean checkout of commit
6a5b62c), with an empty ``HOME`` and a folder of its own
(``build/signoff_release/LEVEL``), on the five levels that run 37 left out.
The first three ran side by side, then the last two:

======================= ======= ========= ================================
Level                   Threads Time      Verdict
======================= ======= ========= ================================
``phuket_afq``          5       4,110 s   PASS, 30 checks
``phuket_afq_eco1``     5       4,153 s   PASS, 31 checks
``phuket_afq_1ghz``     5       4,137 s   PASS, 30 checks
``phuket_afq6``         7       1,764 s   PASS, 30 checks
``phuket_afq6_eco1``    7       1,808 s   PASS, 31 checks
======================= ======= ========= ================================

Each run compares every recorded figure with ``runs/signoff.csv`` as run 36
wrote it (19 items at each top), and allows nothing open. No check failed in
any of the five logs. Excerpts::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       10 of 10 items passed, 333 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       10 of 10 items passed, 198 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq6_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The figures each run read matched run 36's: for example ``phuket_afq``
setup +75.8 ps and hold +10.7 ps at 161.38 mW, ``phuket_afq_1ghz`` setup
+51.7 ps and hold +11.9 ps at 172.04 mW.

With run 37, the release bars have passed on all eight configurations of
release 1.5: ``afq_slice`` 29 checks, ``afq_slice_1ghz`` 29,
``phuket_afq`` 30, ``phuket_afq_eco1`` 31, ``phuket_afq_eco2`` 31,
``phuket_afq6`` 30, ``phuket_afq6_eco1`` 31 and ``phuket_afq_1ghz`` 30.
Each revised top's ``levels`` check read the slice's verdict from run 36's
report, on the same GDS and RTL.
