Run 23: clean sign-off of release 1.2
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh checkout of commit
90bedaf with an empty build folder. It rebuilt the slice and both tops from
the RTL to GDS, ran the whole sign-off of the slice once and then of each
top, and then the project's own checks on both tops, in 58 minutes on 8
threads:

    SIGNOFF PASS afq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS phuket_afq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS phuket_afq6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: pass

The slice's and the eight-slice top's final DEF and GDS have the SHA-256 of
release 1.1 (run 19), and the derivative's those of the working build that
run 22 measured. ``--record`` wrote the figures to ``runs/signoff.csv``
(commit 963f36b); the slice's and the eight-slice top's were unchanged.

============================= ================ ================ ================
Figure                        ``afq_slice``    ``phuket_afq``   ``phuket_afq6``
============================= ================ ================ ================
Setup, func, SS               +54.2 ps         +65.1 ps         +92.6 ps
Hold, func, FF                +10.1 ps         +10.7 ps         +12.5 ps
Setup, shift, SS              +851.3 ps        +457.6 ps        +473.6 ps
Clock latency, SS             173 ps           328 ps           299 ps
Register skew                 6.1 ps           21.2 ps          18.9 ps
Static drop, VDD / VSS        0.28 / 0.27%     1.25 / 1.45%     1.53 / 1.45%
Power at TT (estimate)        19.7 mW          160.7 mW         121.2 mW
Synthesized cells             15,474           6,060            5,880
Placed cells                  18,152           8,282            7,717
Cell area                     2,664 um2        1,168 um2        1,118 um2
Outline (um)                  111.94 x 75.60   499.61 x 200.07  377.30 x 190.62
Outline goal                  8,463 of 8,500   99,957 of        71,921 of
                              um2              100,000 um2      72,000 um2
Mutants caught                30/30, 19/20     30/30, 20/20     29/30, 20/20
Throughput, latency           850.3, 16        850.3, 16        850.3, 15
============================= ================ ================ ================

The drop's worst points lie on the slices whose middle is at x = 311 um in
both tops: the east inner slices of the eight-slice top and the east slices
of the derivative.
The derivative's mutant draw keeps one survivor, 22 (a generation bit of
FIFO 10 in ``afq_fifo_mgr``), which the equivalence checker proves changes
no output of the module from a reset (``tools/README.rst``, Proofs of
equivalent mutants); sign-off's own analysis does not decide it. The
slice's control draw keeps 108, which the checker left undecided in four
set-ups (see the release note).

The project's own checks on the same databases, for the eight-slice top
and the derivative:

==================================== ======================= =======================
Check                                ``phuket_afq``          ``phuket_afq6``
==================================== ======================= =======================
Flat setup at SS, func / shift       +45.6 / +457.8 ps       +52.0 / +468.3 ps
Flat hold at FF, func / shift        +9.8 / +9.8 ps          +9.8 / +9.8 ps
Bound, top setup / hold              +28.8 / +10.6 ps        +53.8 / +5.3 ps
Bound, flat setup / hold             +28.8 / +8.0 ps         +35.6 / +6.1 ps
Skew across both levels, SS          26.2 ps                 26.1 ps
Insertion delay, SS / FF             354.0 / 210.0 ps        331.0 / 193.8 ps
Tap spread at SS                     2.2 ps                  1.1 ps
Hold buffers, top                    2.1%                    2.4%
SLVT                                 0%                      0%
Floorplan check                      2.50:1, 99,957 um2      1.98:1, 71,921 um2
Scan shift                           8 chains, 3,705 to      8 chains, 2,821 to
                                     3,711 bits              2,825 bits
Four-state run after reset           pass                    pass
==================================== ======================= =======================

The slice's bound is +30.1 ps of setup and +6.6 ps of hold. Every figure
meets the specification's margins of 10 ps and 5 ps, the derivative's top
hold under the bound (+5.3 ps) most narrowly.
