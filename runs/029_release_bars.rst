Run 29: release bars of release 1.3
===================================

``signoff run --release`` ran on all five levels, one after the other, on
run 28's build in its checkout. The slice and both base tops ran first,
with the checkout brought to commit 658a2cb (run 28's figures recorded, no
design file changed), with an empty ``HOME``:

    SIGNOFF PASS afq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS phuket_afq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS phuket_afq6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the ``record`` check, which compared each level's
main figures with those that run 28 recorded, within 2% (18 of 18 items at
the slice). The slice ran on 7 threads in 1,502 s while run 28's project
checks were still running, the eight-slice top on 12 in 2,218 s, and the
derivative on 12 in 1,467 s. The derivative's run began after the checkout
had moved on to commit 522dddc, which changed only the revised tops'
hand-off rule.

The two revised tops then ran with the release bars in the same checkout,
still at commit 522dddc, one after the other on 12 threads with an empty
``HOME``:

    SIGNOFF PASS phuket_afq_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS phuket_afq6_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``phuket_afq_eco1`` took 2,056 s and ``phuket_afq6_eco1`` 1,345 s. At both,
``record`` passed 19 of 19 items against run 28's figures, ``frozen`` 10 of
10 items against the base's routed database and ``goals`` 7 of 7. With this,
all five levels of release 1.3 have passed the release bars.

The checks of the eight-slice revised top, as its run printed them (the
derivative's list is the same, 31 passed and the same three not
applicable):

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  rtl          6 of 6 items passed, 194 s
    PASS  bench        15 of 15 items passed, 198 s
    PASS  crossings    5 of 5 items passed, 228 s
    PASS  placement    4 of 4 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  frozen       10 of 10 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 413 s
    PASS  electrical   13 of 13 items passed, 424 s
    PASS  parasitics   3 of 3 items passed, 427 s
    PASS  slack        36 of 36 items passed, 428 s
    PASS  corners      11 of 11 items passed, 428 s
    PASS  exceptions   3 of 3 items passed, 569 s
    PASS  clocks       10 of 10 items passed, 572 s
    PASS  constrained  19 of 19 items passed, 573 s
    PASS  sdc          20 of 20 items passed, 591 s
    PASS  power        3 of 3 items passed, 614 s
    PASS  grid         7 of 7 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 705 s
    PASS  macros       7 of 7 items passed, 707 s
    PASS  routing      6 of 6 items passed, 787 s
    PASS  lvs          7 of 7 items passed, 981 s
    PASS  ir           2 of 2 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 2042 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
