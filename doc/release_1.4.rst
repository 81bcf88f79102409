Phuket-AFQ release 1.4
======================

Release 1.4 adds a 1 GHz speed grade of the eight-slice block, for a NIC
whose egress logic runs on a 1 GHz core clock. The grade is a second
implementation of the same function at revision 1, in two levels of its
own: ``afq_slice_1ghz``, the slice module hardened again in the 850 MHz
outline, and ``phuket_afq_1ghz``, the top built whole from the sources as
ECO 1 patches them, over eight copies of that slice, with the 850 MHz die,
floorplan, channels, spine, H-tree, mesh and bumps. The RTL and the
testbench are unchanged, and the 850 MHz levels of release 1.3 rebuild to
the same DEF and GDS. The specification's section 1 GHz speed grade
derives the gap and the levers, the interface gives the grade's figures,
and the integration notes say which views belong to which grade.

Closing 1 GHz
-------------

At 1.000 ns every path loses 176 ps, and the crosstalk bound must still
leave 10 ps of setup, so the slice, the top and flat timing needed about
156, 136 and 156 ps against release 1.3. The grade closes in the
implementation alone:

* Timing repair may take SLVT cells at both levels. They end at 7.3% of
  the slice's cells and 5.4% of the top's, against 25% allowed at each.
* The slice's port budgets are set again from flat timing of the 850 MHz
  layouts, maxima and minima. The minima replace the flat 40 ps hold
  allowance of the 850 MHz slice, so hold repair no longer lengthens the
  setup paths from the spine: the slice's hold buffers fell from 3.7% to
  1.4% of its cell area. The merge outputs' maximum falls from 930 to
  760 ps, which leaves the slice 205 ps for its clock to output.
* The first layouts met the bound at the slice and missed it by about
  6 ps at the top and flat, on the final merge's own compare (run 30). The
  1 GHz top then took the slice's two rules on its global routes, setup
  repaired 30 ps beyond need and twice the spacing on late nets of 10 um or
  more, which gave +43.8 and +39.5 ps under the bound (run 31).

No RTL change, retiming or useful skew was needed, and no target of the
requirements was relaxed. The layouts do not depend on the thread count.

Sign-off
--------

From a clean checkout of commit 1a03707 with an empty build folder and an
empty ``HOME``, ``make signoff SIGNOFF_ARGS=--record`` built and signed off
all seven configurations, both slices side by side and then the five tops
in three lines, and ran the project's checks on all five tops (run 33).
Six configurations passed at once. The 1 GHz top failed ``power``, ``ir``
and ``levels`` only, because its configuration named the 1 GHz slice's
report folder where the sign-off command takes the report file. With that
fixed (commit a91aa6e, nothing else changed) its whole sign-off ran again
on the same build and passed. The release bars then passed on both 1 GHz
levels (run 34). Every 850 MHz level's final DEF and GDS have run 28's
SHA-256, and no other level's files changed since run 29.

====================================== ================== ===================
Figure                                 ``afq_slice_1ghz`` ``phuket_afq_1ghz``
====================================== ================== ===================
Verdict (run 33)                       PASS, 28 checks    PASS, 29 checks
Verdict with release bars (run 34)     PASS, 29 checks    PASS, 30 checks
Setup, func, SS                        +60.5 ps           +68.9 ps
Hold, FF                               +7.5 ps            +13.3 ps
Setup, shift, SS                       +873.6 ps          +403.3 ps
Flat setup / hold                                         +47.6 / +9.7 ps
Crosstalk bound, setup                 +39.5 ps           +43.8 ps (flat +39.5 ps)
Crosstalk bound, hold                  +7.0 ps            +10.1 ps (flat +9.0 ps)
SLVT share of cells                    7.3%               5.4%
Hold buffers, share of cell area       1.4%               1.5%
Static drop, worst rail                0.45%              1.56%
Power at TT (estimate)                 21.2 mW            173.0 mW
Cells, synthesized / finished          14,717 / 17,085    6,071 / 9,026
====================================== ================== ===================

The throughput is 1,000.0 million descriptors a second and the
west-to-east latency 16 cycles. Clock skew across both levels is 20.4 ps at
SS, insertion 334.6 ps, and the eight taps lie within 2.0 ps. Run 33's
record sets every figure beside the 850 MHz block's.

Make and CI
-----------

``make signoff`` now signs off seven configurations: both slices side by
side on 8 and 6 threads, then the five tops in three lines of 5 threads
each, then the project's checks. Run 33 took 200 minutes (11,986 s). ``make
signoff-850`` and ``make signoff-1ghz`` sign off one grade alone, and
``make checks-1ghz`` runs the 1 GHz top's checks. CI adds the 1 GHz top's
design check (13 to 59 s; CI passed in 1,199 s on a fresh clone of 92b14fe). Its bench would take CI past about 20 minutes, so it
runs with its mutants and coverage in the whole sign-off.

Hand-off
--------

``make handoff`` gathers the 1 GHz slice's and top's views in
``build/handoff/afq_slice_1ghz/`` and ``build/handoff/phuket_afq_1ghz/``,
beside the 850 MHz levels'. The 1 GHz slice's files carry the 850 MHz
slice's names, and the 1 GHz top's cell is ``phuket_afq``, so the folder
alone tells the grades apart (integration notes, 1 GHz speed grade).

Known limits and open items
---------------------------

* The thinnest margins of the grade: the slice's hold at FF (+7.5 ps, and
  +7.0 ps under the crosstalk bound against 5 ps), the slice's static drop
  (0.45% against 0.5%, at a clock leaf buffer in the channel between two
  SRAMs, where 850 MHz read 0.28% at an SRAM), and the merge outputs'
  minimum budget in flat timing at SS (+1.1 ps; +7.7 ps at FF, where hold
  is judged).
* Every open item of release 1.3 stands for both grades: the two mutants
  that sign-off's draws count as survivors, the forced scrub visits checked
  only by their spacing, glitch noise and the derivative's trunk coupling
  not extracted, capture with ``scan_en`` switching at speed timed only by
  the layout's constraints, and the SRAM macros' typical-only view.
* The 1 GHz grade covers the eight-slice block only: there is no six-slice
  derivative at 1 GHz. It carries release 1.3's spare cells and revision
  cells, so a later metal change can start from its routed database as
  ECO 1 did on the 850 MHz tops.
