Measured results
================

Phuket-AFQ is built in eight configurations from one set of sources. At
850 MHz these are the slice ``afq_slice``, the eight-slice top
``phuket_afq`` and the six-slice derivative ``phuket_afq6``, with both tops
also at metal revision 1 (``phuket_afq_eco1`` and ``phuket_afq6_eco1``) and
the eight-slice top at revision 2 (``phuket_afq_eco2``). The 1 GHz grade is
``phuket_afq_1ghz`` over eight copies of ``afq_slice_1ghz``. The section
Release 1.6 gives every configuration's sign-off figures of release 1.6
(run 41, commit e0dce0d) against release 1.5's (run 36), and
the section Release 1.5 those of release 1.5 against release 1.4's. The
sections before them give the full tables of release 1.4 (commit a91aa6e)
against the targets of the requirements and the specification, and the
README gives release 1.6's for the main product. Each figure names the run that made it, numbered as
in the `run table <../runs/README.rst>`_.

Figures that rest on the SRAM macros (power, drop, macro timing) are
estimates, because the macro has a typical-only Liberty view, derated by 10%
at every corner.

Eight-slice block
-----------------

In release 1.4 the main product was the eight-slice block at revision 1,
``phuket_afq_eco1``; in release 1.5 it is revision 2, ``phuket_afq_eco2``,
whose table of targets against measured results is in the
`README <../README.md>`_. Every figure of that table is the same for its
base, revision 0 (``phuket_afq``), in run 28. Power at TT is 161.9 mW at both
revisions (run 28).

================================ ================= ============== ============ =============================== ===
Level                            Synthesized cells Finished cells Spare groups Outline                         Run
================================ ================= ============== ============ =============================== ===
``afq_slice``                    15,474            18,638         22           111.94 x 75.60 um (8,463 um2)   28
``phuket_afq``, top level alone  6,096             8,657          39                                           28
Whole block                      129,888           157,761                     499.61 x 200.07 um (99,957 um2) 28
================================ ================= ============== ============ =============================== ===

Finished counts leave out taps and fill and include the spare cells. The
outline goals are 8,500 um2 for the slice and 100,000 um2 for the die. Every
point of a level's standard-cell area lies within 20 um of a spare group,
and three groups lie within 20 um of the register port's state register.
The floorplan checks hold each level to the specification's table (run 28).

The requirements estimate about 22,000 cells a slice, 12,000 at the top and
188,000 in all. The design as written is smaller. The RTL takes
``NUM_SLICES`` from 6 to 8, and 8 is the largest count accepted and the
nearest to that total. No logic was added to reach a size.

.. figure:: ../runs/phuket_afq.png
   :width: 100%

   Finished top level without its wires: eight slices in two rows, the lower
   row mirrored, the spine between them with two lines of spare groups
   (green, each with its scan flop in cyan at its east end), the end
   margins' groups, and the revision's tie cells (yellow labels) beside the
   register port (run 36).

.. figure:: ../runs/afq_slice.png
   :width: 64%

   Finished slice without its wires: six SRAM macros along the north edge,
   two lines of eight spare groups in the logic below them and two groups in
   each channel between SRAMs (run 36).

Six-slice derivative
--------------------

The derivative uses the same slice, six of them in two rows of three (1,536
flows, 36 SRAM macros), with the eight-slice top's targets and an outline of
at most 72,000 um2. It holds 98,736 cells as synthesized (5,892 at the top)
and 119,795 in the finished layout (7,967 at the top), and its top carries
24 spare groups. The table gives revision 1 (``phuket_afq6_eco1``). Its base
(``phuket_afq6``) has the same figures except for the top's hold under the
crosstalk bound, +9.8 ps, and the top's synthesis, 5,892 cells against the
patched copy's 5,953 (run 28).

================================== ========================= ======================================== =================================
Target                             Limit                     Measured                                 Run
================================== ========================= ======================================== =================================
Core clock 850 MHz, setup at SS    1.176 ns                  top +82.3 ps, flat +37.1 ps              28
Hold at FF                         0 ps                      top +12.1 ps, flat +11.3 ps              28
Crosstalk bound                    10 ps setup, 5 ps hold    setup top +60.3, flat +29.9 ps, and hold 28 (``make checks``)
                                                             +9.7, +9.7 ps
Scan shift at 100 MHz, setup at SS 10 ns                     top +501 ps, flat +501.7 ps              28
Port delays, uncertainty, layers   as the eight-slice top    met                                      28 (``slack``, ``sdc``,
                                                                                                      ``routing``)
Outline                            at most 72,000 um2        377.30 x 190.62 um, 71,921 um2 (1.98:1)  28 (``goals``, ``make checks``)
Channels between slices            at most 12 um             10.36 to 10.41 um                        28 (``make checks``)
SLVT share of cells                at most 25%               0%                                       28 (``make checks``)
Clock skew across both levels      at most 100 ps            19.9 ps at SS                            28 (``make checks``)
Insertion delay                    at most 595 ps            319 ps at SS                             28 (``make checks``)
Six tap arrivals at SS             within 25 ps              1.5 ps                                   28 (``make checks``)
Hold buffers                       under 10% of cell area    top 2.5%                                 28 (``make checks``)
Static IR drop, both levels        3% (0.5% slice, 2.5% top) 0.28% + 1.55% = 1.83% (estimate), 21     28
                                                             pads a rail
Power at TT                        reported                  122.1 mW (estimate)                      28
West-to-east latency               at most 17 cycles         15                                       28 (``bench``, ``test=latency``)
Throughput                         850 M descriptors/s       850.3                                    28 (``bench``, ``test=workload``)
Cells at the top                   at most 24,000            5,953 synthesized (patched copy)         28 (``size``)
================================== ========================= ======================================== =================================

.. figure:: ../runs/phuket_afq6.png
   :width: 100%

   Finished six-slice derivative without its wires: two rows of three
   slices, one line of spare groups along the spine, the end margins' groups
   and the revision's tie cells (run 36).

ECO 1 and the metal revision
----------------------------

ECO 1 is made on both tops in the metal layers of the signed-off base, and
its targets come from the specification, section ECO 1.

================================================= =============== ============================ ============================ ==================================
Target (specification, ECO 1)                     Limit           ``phuket_afq_eco1``          ``phuket_afq6_eco1``         Run
================================================= =============== ============================ ============================ ==================================
Cells added, removed, moved                       0               0, 0, 0 (none resized)       0, 0, 0 (none resized)       28 (``goals``)
Nets rerouted                                     at most 9       9                            9                            28 (``goals``)
Base layers, pins, outline, M6 to M9 and V6 to V8 unchanged       unchanged                    unchanged                    28 (``frozen``)
Equivalence with the patched RTL's synthesis      proved          1,518 registers, 99 outputs  1,476 registers, 99 outputs  28 (``equiv``)
``QUANTUM`` write acknowledged with ``deq_ready`` within 6 cycles met (the base: 9 cycles in   met                          28 (``bench``, ``test=registers``)
held low 10,000 cycles                                            an empty block)
``ID``                                            revision 1      0x4146_5118                  0x4146_5116                  28 (``bench``)
Spare groups within 20 um of the state register   at least 2      3                            3                            28 (``make checks``)
================================================= =============== ============================ ============================ ==================================

The 1 GHz grade
---------------

The grade is the eight-slice block at revision 1 clocked at 1.000 ns. Every
other target of the requirements applies unchanged, and the table sets its
figures beside the 850 MHz block's (revision 1, run 28). The grade holds
123,807 cells as synthesized (14,717 in each slice and 6,071 at the top) and
145,706 in the finished layout (17,085 a slice, 9,026 at the top).

================================== ======================================== ============================================ ====================================
Target (requirements)              Limit                                    1 GHz (runs 33, 34)                          850 MHz (run 28)
================================== ======================================== ============================================ ====================================
Core clock, setup at SS            1.000 ns (850 MHz: 1.176 ns)             slice +60.5 ps, top +68.9 ps, flat +47.6 ps  slice +53.6, top +97.6, flat +37.1
                                                                                                                         ps
Hold at FF                         0 ps                                     slice +7.5 ps, top +13.3 ps, flat +9.7 ps    +10.6, +11.2, +11.3 ps
Crosstalk bound, setup / hold      10 ps / 5 ps                             slice +39.5 / +7.0, top +43.8 / +10.1, flat  +29.9 / +9.7, +49.6 / +11.0, +29.9 /
                                                                            +39.5 / +9.0 ps                              +9.7 ps
Scan shift at 100 MHz, setup at SS 10 ns                                    slice +874 ps, top +403 ps                   +848, +481 ps
West, east and register port       530, 470, 600 ps                         met at SS and FF                             met
delays
SLVT share of cells, by level      at most 25%                              slice 7.3%, top 5.4%                         0%, 0%
Hold buffers                       under 10% of cell area                   slice 1.4%, top 1.5%                         3.7%, 1.8%
Clock skew across both levels      at most 100 ps                           20.4 ps at SS                                21.1 ps
Insertion delay                    at most 595 ps                           334.6 ps at SS                               342 ps
Tap arrivals at SS                 within 25 ps                             2.0 ps                                       2.5 ps
Static IR drop, both levels        3% (0.5% slice, 2.5% top)                0.45% + 1.56% = 2.01% (estimate)             0.28% + 1.47%
Slice utilization in its outline   reported beside 54.5%                    53.9%                                        54.5%
Outline, kept from 850 MHz         slice 111.94 x 75.60 um, die 499.61 x    the same                                     the same
                                   200.07 um
Channels between slices            at most 12 um                            10.36 to 10.41 um                            10.36 to 10.41 um
West-to-east latency               at most 17 cycles                        16                                           16
Throughput                         1,000 M descriptors/s (850 MHz: 850)     1,000.0                                      850.3
Power at TT (estimate)             reported                                 173.0 mW                                     161.9 mW
``ID``                             revision 1                               0x4146_5118                                  0x4146_5118
================================== ======================================== ============================================ ====================================

.. figure:: ../runs/phuket_afq_1ghz.png
   :width: 100%

   Finished 1 GHz top level without its wires (run 36).

.. figure:: ../runs/afq_slice_1ghz.png
   :width: 64%

   Finished 1 GHz slice without its wires (run 36).

Release 1.5
-----------

Release 1.5 rebuilt every configuration with a scan flop in every spare
group and added ``phuket_afq_eco2``. Sign-off's figures of run 36 against
release 1.4's (run 33, whose 850 MHz levels had run 28's layouts):

.. csv-table::
   :header: "Level", "Verdict", "Setup, SS (ps)", "Hold, FF (ps)", "Power, TT (mW)", "Static drop", "Finished cells"

   "``afq_slice``", "PASS 28 → PASS 28", "+53.6 → +50.2", "+10.6 → +9.7", "19.9 → 19.8", "0.28% → 0.28%", "18,638 → 18,558"
   "``afq_slice_1ghz``", "PASS 28 → PASS 28", "+60.5 → +54.0", "+7.5 → +10.5", "21.2 → 21.0", "0.45% → 0.33%", "17,085 → 17,098"
   "``phuket_afq``", "PASS 29 → PASS 29", "+97.6 → +75.8", "+11.2 → +10.7", "161.9 → 161.4", "1.47% → 1.46%", "8,657 → 8,791"
   "``phuket_afq_eco1``", "PASS 30 → PASS 30", "+97.6 → +75.8", "+11.2 → +10.7", "161.9 → 161.4", "1.47% → 1.46%", "8,657 → 8,791"
   "``phuket_afq_eco2``", "n/a → PASS 30", "n/a → +75.8", "n/a → +10.7", "n/a → 161.4", "n/a → 1.46%", "n/a → 8,791"
   "``phuket_afq6``", "PASS 29 → PASS 29", "+82.3 → +69.2", "+12.1 → +14.2", "122.1 → 121.6", "1.55% → 1.54%", "7,967 → 7,953"
   "``phuket_afq6_eco1``", "PASS 30 → PASS 30", "+82.3 → +69.2", "+12.1 → +14.2", "122.1 → 121.6", "1.55% → 1.54%", "7,967 → 7,953"
   "``phuket_afq_1ghz``", "PASS 29 → PASS 29", "+68.9 → +51.7", "+13.3 → +11.9", "173.0 → 172.0", "1.56% → 1.55%", "9,026 → 9,006"

The revised tops' timing, power and drop equal their bases' to the figures
shown. The crosstalk bound and the clock of each top, from the project's
checks of run 36 (setup with couplings counted twice at SS, hold without
them at FF):

================================== ======================== ======================== ========================
Figure                             Eight-slice, 850 MHz     Derivative, 850 MHz      1 GHz
================================== ======================== ======================== ========================
Bound, setup: slice / top / flat   +35.6 / +43.0 / +43.0 ps +35.6 / +18.6 / +18.6 ps +33.8 / +48.0 / +37.6 ps
Bound, hold: slice / top / flat    +9.0 / +5.8 / +5.8 ps    +9.0 / +11.4 / +9.0 ps   +5.1 / +11.4 / +5.0 ps
Flat setup / hold                  +54.7 / +10.1 ps         +46.2 / +10.1 ps         +47.7 / +10.9 ps
Skew, insertion, tap spread (SS)   20.9, 326.5, 1.0 ps      25.2, 306.6, 1.4 ps      21.6, 330.4, 1.2 ps
Hold buffers: slice / top          3.5% / 2.4%              3.5% / 1.9%              1.3% / 1.8%
Merge outputs' minimum budget, FF  +8.9 ps                  +8.8 ps                  +10.9 ps
================================== ======================== ======================== ========================

Every level's spare groups, with their share of cells and reach, are in
the specification's section Spare cells and metal revision, and ECO 2's
cells and nets in its record beside the run table.

Release 1.6
-----------

Release 1.6 mended three RTL faults and paired the slice's port budgets,
and every level was laid out again. Sign-off's figures of run 41, one whole
``make signoff`` from a clean checkout of commit e0dce0d, against release
1.5's (run 36):

.. csv-table::
   :header: "Level", "Verdict", "Setup, SS (ps)", "Hold, FF (ps)", "Power, TT (mW)", "Static drop", "Finished cells"

   "``afq_slice``", "PASS 28 → PASS 28", "+50.2 → +59.1", "+9.7 → +10.0", "19.8 → 20.3", "0.28% → 0.32%", "18,558 → 18,729"
   "``afq_slice_1ghz``", "PASS 28 → PASS 28", "+54.0 → +34.2", "+10.5 → +10.7", "21.0 → 21.5", "0.33% → 0.40%", "17,098 → 18,339"
   "``phuket_afq``", "PASS 29 → PASS 29", "+75.8 → +77.6", "+10.7 → +10.7", "161.4 → 165.7", "1.46% → 1.51%", "8,791 → 8,747"
   "``phuket_afq_eco1``", "PASS 30 → PASS 30", "+75.8 → +77.6", "+10.7 → +10.7", "161.4 → 165.7", "1.46% → 1.51%", "8,791 → 8,747"
   "``phuket_afq_eco2``", "PASS 30 → PASS 30", "+75.8 → +77.6", "+10.7 → +10.7", "161.4 → 165.7", "1.46% → 1.51%", "8,791 → 8,747"
   "``phuket_afq6``", "PASS 29 → PASS 29", "+69.2 → +96.2", "+14.2 → +12.3", "121.6 → 124.9", "1.54% → 1.58%", "7,953 → 8,028"
   "``phuket_afq6_eco1``", "PASS 30 → PASS 30", "+69.2 → +96.2", "+14.2 → +12.3", "121.6 → 124.9", "1.54% → 1.58%", "7,953 → 8,028"
   "``phuket_afq_1ghz``", "PASS 29 → PASS 29", "+51.7 → +66.2", "+11.9 → +10.6", "172.0 → 175.9", "1.55% → 1.59%", "9,006 → 9,374"

The crosstalk bound and the clock of each top, from the project's checks
of run 41:

================================== ======================== ======================== ========================
Figure                             Eight-slice, 850 MHz     Derivative, 850 MHz      1 GHz
================================== ======================== ======================== ========================
Bound, setup: slice / top / flat   +32.6 / +32.6 / +32.6 ps +32.6 / +67.0 / +32.7 ps +13.4 / +45.3 / +33.1 ps
Bound, hold: slice / top / flat    +9.2 / +10.0 / +9.2 ps   +9.2 / +10.8 / +9.2 ps   +9.3 / +10.1 / +9.3 ps
Flat setup / hold                  +46.6 / +10.2 ps         +46.6 / +10.2 ps         +34.7 / +10.2 ps
Skew, insertion, tap spread (SS)   21.2, 346.0, 1.7 ps      23.0, 322.2, 1.2 ps      25.4, 348.0, 1.3 ps
Hold buffers: slice / top          3.8% / 2.2%              3.8% / 1.8%              2.4% / 2.5%
================================== ======================== ======================== ========================

The 1 GHz slice lost setup to the hold buffers that its neighbour inputs
now take (section Slice port budgets of the specification), and the 850 MHz
slice's shift setup fell from +852.6 to +248.7 ps as its ``scan_out`` budget
rose to 4,600 ps. ECO 2 rerouted 27 nets against the base (24 in run 36),
one AO21 more, since the base's ``STATUS`` address is split in two nets.

Release details
---------------

Each release has its own release note in this folder. The points below add
the run numbers and figures that the notes leave out.

Release 1.4:

* The layout scripts take the grade from the make file, with the 850 MHz
  settings as defaults. The 850 MHz levels were rebuilt to run 28's DEF and
  GDS digests twice (runs 32 and 33).

Release 1.3:

* The three changes to the base (design review C-5 to C-7) came out of its
  first sign-off and checks, runs 25 and 27.
* The forced scrub visits are seen at the ports only as held intake, so the
  bench checks their spacing. It allows at most 34 cycles while the intake
  is busy, which any due period from 16 to 32 cycles would meet. This stands
  as an open item from release 1.2 on.

Release 1.2:

* The eight-slice layout rebuilt to the same DEF and GDS (runs 21 and 23),
  and the floorplan check reads each configuration's outline figures from
  the specification (runs 21 and 22).
* A read-ahead bound one lower was not caught at six slices because a row
  of three holds fewer descriptors on the way. Release 1.3 closed this.

Release 1.1:

* The crosstalk bound in ``make checks`` fails on negative slack (runs 17
  to 19).
* The read-ahead bound was reached only at the row ends. Places 0 to 2
  reached 19, 16 and 13 descriptors of their bounds of 22, 18 and 14.
* The scrub test under load relied on the interface's visit rate of one
  flow every 16 cycles for the forced sweep, which was not proved from the
  RTL.
* The thinnest slice budget margins were ``mrg_e_*``'s, +14.1 ps maximum and
  +5.1 ps minimum (run 19).
