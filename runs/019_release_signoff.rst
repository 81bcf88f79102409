Run 19: clean sign-off of release 1.1
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh checkout of commit
2817f55 with an empty build folder. It rebuilt both levels from the RTL to
GDS, ran the whole sign-off of the slice and then of the top, and then the
project's own checks, now with the crosstalk bound, in 41 minutes on 8
threads:

    SIGNOFF PASS afq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS phuket_afq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: pass

The rebuilt layouts are byte for byte those of the working build that run
18 measured (the slice's final DEF has the same SHA-256). ``--record``
wrote the figures to ``runs/signoff.csv`` (commit dcd8827).

============================= ================ ================ ================
Figure                        ``afq_slice``    ``phuket_afq``   Release 1.0
============================= ================ ================ ================
Setup, func, SS               +54.2 ps         +65.1 ps         +25.6 / +63.8
Hold, func, FF                +10.1 ps         +10.7 ps         +10.4 / +10.5
Setup, shift, SS              +851.3 ps        +457.6 ps        +844.5 / +469.5
Hold, shift, FF               +10.1 ps         +10.7 ps         +10.4 / +10.5
Clock latency, SS             173 ps           328 ps           160 / 308
Register skew                 6.1 ps           21.2 ps          12.2 / 17.1
Static drop, worst rail       0.28%            1.45%            0.33 / 1.48%
Power at TT (estimate)        19.7 mW          160.7 mW         19.9 / 162.1
Placed cells                  18,152           8,282            18,207 / 7,913
Cell area                     2,664 um2        1,168 um2        2,678 / 1,147
Outline                       111.94 x 75.60   499.61 x 200.07  111.89 x 75.60 /
                                                                499.39 x 199.80
Mutants caught                30/30, 19/20     28/30, 20/20     27/30, 17/20 /
                                                                28/30, 20/20
============================= ================ ================ ================

The outline goals still hold (8,462.8 um2 against 8,500 for the slice,
99,957 against 100,000 for the die). Both grew by one site in width
because synthesis reads the slice's constraints, whose port budgets
changed, and came out 1.3 um2 larger. The DRC deck found no violation at
either level. The slice's mutant draw now catches the scrub-forcing and
merge-priority mutants of release 1.0 (108 still survives); the top's
draw keeps survivors 2 (a merge priority subtraction bit in slice 7) and
17 (a bit of the scrub pointer's reset value in slice 7).

The project's own checks on the same databases:

* Flat timing across both levels: +45.6 ps of setup at SS and +9.8 ps of
  hold at FF in mode ``func``, +457.8 ps and +9.8 ps in mode ``shift``.
* Crosstalk bound (make coupling-bound), slack under the bound and grounded
  in parentheses:

  ================ ==================== ====================
  Level            Setup at SS          Hold at FF
  ================ ==================== ====================
  ``afq_slice``    +30.1 (+47.0) ps     +6.6 (+10.1) ps
  ``phuket_afq``   +28.8 (+55.5) ps     +10.6 (+10.7) ps
  Flat             +28.8 (+55.5) ps     +8.0 (+10.1) ps
  ================ ==================== ====================

* Skew 26.2 ps, insertion 354 ps at SS and 210 ps at FF, H-tree taps within
  2.2 ps; no SLVT cell; hold buffers 3.1% and 2.1% of cell area.
* The top floorplan (channels 10.36 to 10.41 um, spine 38.62 um, slice
  utilization 53.9%); scan shift through all four slice chains and all
  eight top chains; a four-state run with every control output known after
  reset.

Flat timing's worst hold (+9.8 ps at FF) is inside the slices
(``u_merge.u_skid.entry_desc``), 0.3 ps less than the slice alone sees at
sign-off.
