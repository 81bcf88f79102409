Phuket-AFQ release 1.2
======================

Release 1.2 adds the block's first derivative, ``phuket_afq6``: the same
scheduler at six slices (1,536 flows, 36 SRAM macros) in an outline of
377.30 x 190.62 um, built from the same sources and the same hardened
``afq_slice``. The eight-slice block ``phuket_afq`` stays the main product.
Its layout is that of release 1.1, rebuilt to the same DEF and GDS. The RTL
is unchanged since commit 7d0b471. The release is the design of commit
90bedaf in ASAP7 at 850 MHz.

The derivative
--------------

``phuket_afq6`` is a thin top module that sets ``NUM_SLICES`` to 6 and keeps
every port of the eight-slice block. Its layout runs through the top's own
scripts, which now take the slice count from the netlist. The
specification's derivative section derives its outline, spine, clock tree
and bump array, and the integration notes give its pins and feed array.

* Two rows of three slices with the eight-slice channels and margins, and a
  spine of 108 rows (29.16 um) sized by the spaced buses it carries: the
  die is 377.30 x 190.62 um, 71,920 um2, about 2.0:1. The floorplan check
  reads each configuration's outline figures from the specification.
* ``clk`` at the centre of the north edge, over the middle slice. Three
  branches of equal length and load, the middle one folded back within the
  spine, with a buffer at each fold and at each column node (run 22).
* The M9 mesh has 14 columns, seven a net, and the bump array six rows, 21
  pads a net.
* Each scan chain passes three slices.

Testbench and checks
--------------------

* ``NUM_SLICES`` is a testbench parameter that picks the design. The runs
  that named slices 6 and 7 take the last two slices, so the eight-slice
  runs are unchanged, and every wait has a time-out. At six slices the
  bench checks the drop and count of flows 1,536 to 2,047 and the register
  accesses to them.
* The interface gives the ordering and latency figures for a row of R
  slices: read-ahead bound 4(R - k) + 6 at place k, latency 12 + R edges
  (16 and 15).
* Top mutants 2 and 17 of release 1.1 are caught, by a row-end tie test and a
  check that every slice's scrub runs in step. The scrub test asserts the
  forced visits' spacing at ``enq_ready``. A round-report sweep and a
  skid-order test after reset catch three more mutants of the derivative's
  draw; its one survivor, 22, is proved equivalent by the equivalence
  checker.
* Every project check runs on both tops. The crosstalk check now fails a
  level that the bound leaves less than the specification's margins.

Sign-off
--------

From a clean checkout of commit 90bedaf with an empty build folder,
``make signoff`` rebuilt the slice and both tops to GDS in 58 minutes, ran
the sign-off command on the slice and on each top, and then the project's
own checks on both tops (run 23). The release bars then passed at all three
levels (run 24).

========================= =============== =============== ===============
Figure                    ``afq_slice``   ``phuket_afq``  ``phuket_afq6``
========================= =============== =============== ===============
Verdict (run 23)          PASS, 28 checks PASS, 29 checks PASS, 29 checks
Verdict with release bars PASS, 29 checks PASS, 30 checks PASS, 30 checks
Setup, func, SS           +54.2 ps        +65.1 ps        +92.6 ps
Hold, func, FF            +10.1 ps        +10.7 ps        +12.5 ps
Setup, shift, SS          +851.3 ps       +457.6 ps       +473.6 ps
Flat setup / hold                         +45.6 / +9.8 ps +52.0 / +9.8 ps
Crosstalk bound, setup    +30.1 ps        +28.8 ps        +53.8 ps
Crosstalk bound, hold     +6.6 ps         +10.6 ps        +5.3 ps
Static drop, worst rail   0.28%           1.45%           1.53%
Power at TT (estimate)    19.7 mW         160.7 mW        121.2 mW
Placed cells              18,152          8,282           7,717
Outline (um)              111.94 x 75.60  499.61 x 200.07 377.30 x 190.62
Mutants caught            30/30, 19/20    30/30, 20/20    29/30, 20/20
========================= =============== =============== ===============

The throughput is 850.3 million descriptors a second at both tops, and the
west-to-east latency 16 cycles at eight slices and 15 at six. The
derivative's six taps arrive within 1.1 ps at SS, with 26.1 ps of skew and
331 ps of insertion across both levels.

Hand-off
--------

``make handoff`` builds and gathers the views of the slice and both tops:
GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF at both corners
and the SDC of both modes, for each level. From a clean checkout of commit
963f36b (90bedaf with run 23's recorded figures) with an empty ``HOME`` and
an empty build folder, ``make handoff`` built and gathered them all in
238 s on 8 threads. Every level's GDS and netlist, the tops' SPEF and the
slice's LEF and Liberty views equal those of run 23's build, which wrote no
timing views of the tops. The integration notes list each view with its
use and give the derivative's pins, budgets and feed array.

Known limits and open items
---------------------------

* Slice mutant 108 stays a survivor: argued equivalent, and the
  equivalence checker left it undecided in four set-ups.
* The bench's read-ahead check does not catch a bound one lower at six
  slices (the tests reach 15, 12 and 9 of 18, 14 and 10), and the forced
  scrub visits are checked only by their spacing at ``enq_ready``.
* The coupling of the derivative's clock trunk into the slice below it is
  estimated from the extraction rules, not extracted: neither level's
  extraction sees both. The estimate is at most 3.6 fF on the trunk.
* Glitch noise is analysed by no tool here, and the crosstalk bound leaves
  out neighbours with faster edges than the victim's.
* The SRAM macros have a typical Liberty view only and no layout, so every
  figure that rests on them is an estimate. ASAP7 has no antenna rules and
  no LVS deck.
* Capture with ``scan_en`` switching at the functional clock is timed only
  by the layout's own constraints.
* The thinnest margins are the derivative's top hold under the crosstalk
  bound (+5.3 ps against 5 ps) and the slices' ``mrg_e_*`` minimum budget
  (+5.1 ps at eight slices, +7.5 ps at six).
