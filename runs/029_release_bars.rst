Run 29: release bars of release 1.3
===================================

``signoff run --release`` ran on the slice and both base tops, one after
the other, on run 28's build in its checkout, brought to commit 658a2cb (run
28's figures recorded, no design file changed), with an empty ``HOME``:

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

The two revised tops, ``phuket_afq_eco1`` and ``phuket_afq6_eco1``, were
not run with the release bars. Their sign-off in run 28 passed with 30
checks each, and their figures are recorded.
