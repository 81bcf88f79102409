Run 28: clean sign-off of release 1.3
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh checkout of commit
261c5bb with an empty build folder and an empty ``HOME``. It rebuilt the
slice and both tops from the RTL to GDS, built both revised tops from their
routed bases by ECO 1 (``make eco``), ran the whole sign-off of the slice
once, then of each top and each revised top, and then the project's own
checks on all four tops, in 230 minutes on 8 threads (for its first half hour beside a CI run of
8 threads):

    SIGNOFF PASS afq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS phuket_afq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS phuket_afq6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS phuket_afq_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS phuket_afq6_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    checks: pass

Every final DEF, and the slice's and the eight-slice top's GDS, have the
SHA-256 of the working build of commit 66caf01 from which the
specification's spare cell table was taken. ``--record`` wrote the figures
to ``runs/signoff.csv`` (commit 658a2cb), the revised tops' for the
first time.

Base against release 1.2
------------------------

Every figure of the README's tables for the base, against run 23 (release
1.2), with the cause of each change. The RTL differs from 1.2 only by the
revision wrapper's eight tie cells and the four ``ID`` bits they drive.

============================= ================ ================= =================
Figure                        ``afq_slice``    ``phuket_afq``    ``phuket_afq6``
============================= ================ ================= =================
Setup, func, SS               +54.2 → +53.6 ps +65.1 → +97.6 ps  +92.6 → +82.3 ps
Hold, FF                      +10.1 → +10.6 ps +10.7 → +11.2 ps  +12.5 → +12.1 ps
Setup, shift, SS              +851.3 → +848.0  +457.6 → +480.8   +473.6 → +500.9
Static drop, worst rail       0.28 → 0.28%     1.45 → 1.47%      1.53 → 1.55%
Power at TT (estimate)        19.7 → 19.9 mW   160.7 → 161.9 mW  121.2 → 122.1 mW
Synthesized cells             15,474 → 15,474  6,060 → 6,096     5,880 → 5,892
Cells, finished layout        18,152 → 18,638  8,282 → 8,657     7,717 → 7,967
Cell area                     2,664 → 2,711    1,168 → 1,212 um2 1,118 → 1,141 um2
                              um2
Hold buffers (share of area)  3.1 → 3.7%       2.1 → 1.8%        2.4 → 2.5%
Slice utilization (routed)    53.9 → 54.5%
Outline                       unchanged        unchanged         unchanged
Mutants caught                30/30, 19/20     30/30, 20/20      29/30, 20/20
Throughput, latency           850.3, 16        850.3, 16         850.3, 15
============================= ================ ================= =================

The project's own checks on the same databases, against run 23 where the
level existed then; each revised top's figures equal its base's but for
the derivative's hold under the bound and shift setup under the bound
(+9.7 and +497.9 ps at revision 1):

==================================== ======================= =======================
Check                                ``phuket_afq``          ``phuket_afq6``
==================================== ======================= =======================
Flat setup at SS, func / shift       +45.6 → +37.1 /         +52.0 → +37.1 /
                                     +457.8 → +473.5 ps      +468.3 → +501.7 ps
Flat hold at FF, func / shift        +9.8 → +11.3 ps         +9.8 → +11.3 ps
Bound, top setup / hold              +28.8 → +49.6 /         +53.8 → +60.3 /
                                     +10.6 → +11.0 ps        +5.3 → +9.8 ps
Bound, flat setup / hold             +28.8 → +29.9 /         +35.6 → +29.9 /
                                     +8.0 → +9.7 ps          +6.1 → +9.7 ps
Bound, slice setup / hold            +30.1 → +29.9 /         the same slice
                                     +6.6 → +9.7 ps
Skew across both levels, SS          26.2 → 21.1 ps          26.1 → 19.9 ps
Insertion delay, SS / FF             354.0 → 342.4 /         331.0 → 319.4 /
                                     210.0 → 211.3 ps        193.8 → 195.5 ps
Tap spread at SS                     2.2 → 2.5 ps            1.1 → 1.5 ps
Hold buffers, top                    2.1 → 1.8%              2.4 → 2.5%
SLVT                                 0%                      0%
Floorplan check                      2.50:1, 99,957 um2,     1.98:1, 71,921 um2,
                                     39 spare groups         24 spare groups
Revision check                       8 tie cells, 4 bits     8 tie cells, 4 bits
Scan shift                           8 chains                8 chains
Four-state run after reset           pass                    pass
==================================== ======================= =======================


Causes:

* **Cells and area.** The spares are 176 cells and 15.7 um2 in the slice,
  312 cells and 27.9 um2 at the eight-slice top and 192 cells and 17.1 um2
  at the derivative (design review DR-25). The revision wrapper adds eight
  tie cells (0.35 um2) to each top, and is the whole change of the
  synthesized tops (36 and 12 cells more: the eight ties, and the read
  logic that the four bits, no longer constants, now keep). In the slice
  the SRAM inputs' hold margin (C-6) added 135 hold buffers (10.6 um2),
  which lifted the hold buffers' share from 3.1% to 3.7%, and the BUFx4 on
  each of the 237 outputs (C-5) the rest with the repair that follows a new
  placement. The slice's utilization follows its cell area.
* **Slice timing.** Setup moved by 0.6 ps with the new placement; the
  worst path is now ``rnd_adv`` from the spine. Hold rose by 0.5 ps: its
  worst path is a scan hop inside the merge stage, which the macro margin
  does not touch. The slice's hold under the crosstalk bound rose from +6.6
  to +9.7 ps with the SRAM inputs' margin (C-6), the flat hold with it.
* **Top timing.** In the eight-slice top, 1.2's worst path, the final
  merge's min-select in ``u_skid_lower``, is 33 ps faster in its cells
  (895.7 against 936.9 ps over 25 cells, with the same clock arrivals
  within 3 ps) and reads +98.1 ps. The new placement and its repair made
  the difference; the path was not analysed further. The worst is now a row
  end's ``mrg_e_round`` from ``u_slice_7`` into the final merge's count,
  +97.6 ps. In the derivative the worst is now the round controller's
  32-bit stall counter (+82.3 ps, 898.6 ps over 19 cells), below the final
  merge's paths that led in 1.2, likewise from the new placement. Both
  tops' scan-shift setup, ``rst_n`` into the reset synchronizer, gained 23
  to 27 ps. The worst paths are in :doc:`028_worst_paths`.
* **Flat timing.** The flat setup of both tops is the slice's own merge
  skid (``entry_round`` to ``stored_min``, +37.1 ps), a path of the slice's
  new layout that the slice's sign-off reads with more margin than flat
  timing; in 1.2 flat timing read +45.6 ps. Flat hold rose with the slice's.
* **Clock.** Skew across both levels fell by 5 to 6 ps and insertion by
  12 ps at SS, with the tops' own registers placed anew around the spare
  groups; tap spreads stay under 3 ps.
* **Power and drop.** About 1 mW more at each top, 0.7%, from the slices'
  stronger output drivers and hold buffers and the tops' own cells. The
  drop moves with it.
* **Bench.** Unchanged: the bench is the same at revision 0, but for ``ID``,
  which it reads whole.
