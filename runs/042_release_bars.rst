Run 42: release bars of release 1.6
===================================

``signoff run --release`` ran on run 41's build (a clean checkout of commit
e0dce0d), with an empty ``HOME`` and a folder of its own for each level
(``build/signoff_release/LEVEL``), on all eight configurations in three
rounds: the eight-slice base, its revision 1 and the 1 GHz top side by
side; then revision 2 and the derivative; then the derivative's revision 1
and both slices.

======================= ======= ========= ================================
Level                   Threads Time      Verdict
======================= ======= ========= ================================
``phuket_afq``          5       1,666 s   PASS, 30 checks
``phuket_afq_eco1``     5       1,699 s   PASS, 31 checks
``phuket_afq_1ghz``     5       1,736 s   PASS, 30 checks
``phuket_afq_eco2``     8       1,126 s   PASS, 31 checks
``phuket_afq6``         7       976 s     PASS, 30 checks
``phuket_afq6_eco1``    7       1,206 s   PASS, 31 checks
``afq_slice``           4       1,284 s   PASS, 29 checks
``afq_slice_1ghz``      4       1,291 s   PASS, 29 checks
======================= ======= ========= ================================

Each run compares every recorded figure with ``runs/signoff.csv`` as run 41
wrote it (18 items at each slice, 19 at each top), allows nothing open, and
each top's ``levels`` check read its slice's verdict from run 41's report on
the same GDS and RTL. No check failed in any of the eight logs. Excerpts::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS afq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS afq_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       10 of 10 items passed, 144 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  frozen       10 of 10 items passed, 147 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq_eco2: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       10 of 10 items passed, 133 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq6_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS phuket_afq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every ``report.json`` has ``release`` true and nothing under ``not_run``.
Each figure that the runs read equals run 41's in ``runs/signoff.csv`` to
the digits recorded there; where the check's line shows two values apart,
the two sides are rounded differently (the eight-slice die, 99,778.5 um2,
reads 99779 against 99778, and the derivative's wire length, 135,274.7 um,
1.3527e+05 against 1.3528e+05). For example at ``phuket_afq``::

    setup_slack_ns | 0.077641, recorded as 0.077641 (within 0.0235)
    hold_slack_ns | 0.010666, recorded as 0.010666 (within 0.0235)
    power_mw | 165.75, recorded as 165.75 (within 3.31)
