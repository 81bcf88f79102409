Run 33: clean sign-off of release 1.4, seven configurations
============================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh checkout of commit
1a03707 with an empty build folder and an empty ``HOME``. It synthesized the
patched sources once, built and signed off both slices side by side (the
850 MHz slice on 8 threads, the 1 GHz slice on 6), then the five tops in
three lines of 5 threads each, and then ran the project's checks on all
five tops, in 11,986 s (200 minutes):

============================ ======= ============ =====================================
Sign-off run                 Threads Time         Verdict
============================ ======= ============ =====================================
``afq_slice``                8       1,223 s      PASS, 28 checks
``afq_slice_1ghz``           6       1,558 s      PASS, 28 checks
``phuket_afq``               5       4,059 s      PASS, 29 checks
``phuket_afq_eco1``          5       3,853 s      PASS, 30 checks
``phuket_afq6``              5       3,235 s      PASS, 29 checks
``phuket_afq6_eco1``         5       2,893 s      PASS, 30 checks
``phuket_afq_1ghz``          5       3,983 s      FAIL: ``power``, ``ir``, ``levels``
``phuket_afq_1ghz`` (again)  5       3,966 s      PASS, 29 checks
``make checks``, five tops   8       about 41 min ``checks: pass``
============================ ======= ============ =====================================

The 1 GHz top's configuration named its slice's report folder, and the
sign-off command takes the report file::

    ERROR power        0 of 1 items passed, 803 s
            error run: macro.report: build/signoff/afq_slice_1ghz is empty or is not a file

Commit a91aa6e changes that line alone. The top's whole sign-off ran again
on the same build with ``--record`` and passed, every other check with the
same result as before. The eight-slice line (base, then revision) set the
run's time at 132 minutes; the slices took 26 and the checks 41.

Every final DEF and GDS of the 850 MHz levels has run 28's SHA-256 (run 32
lists them), so release 1.3's sign-off holds for them unchanged, and so do
their figures: each is the same as in run 28. The 1 GHz levels' final DEFs
equal those of the working build of runs 30 and 31.

1 GHz against 850 MHz
---------------------

============================================= ================ ================ ================ ================
Figure                                        Slice, 850 MHz   Slice, 1 GHz     Top, 850 MHz     Top, 1 GHz
============================================= ================ ================ ================ ================
Period                                        1,176 ps         1,000 ps         1,176 ps         1,000 ps
Setup, func, SS                               +53.6 ps         +60.5 ps         +97.6 ps         +68.9 ps
Hold, FF                                      +10.6 ps         +7.5 ps          +11.2 ps         +13.3 ps
Setup, shift, SS                              +848.0 ps        +873.6 ps        +480.8 ps        +403.3 ps
Crosstalk bound, setup / hold                 +29.9 / +9.7     +39.5 / +7.0     +49.6 / +11.0    +43.8 / +10.1
Flat setup / hold (grounded)                                                    +37.1 / +11.3    +47.6 / +9.7
Flat under the bound, setup / hold                                              +29.9 / +9.7     +39.5 / +9.0
SLVT cells                                    0                1,254 (7.3%)     0                487 (5.4%)
Hold buffers, share of cell area              3.7%             1.4%             1.8%             1.5%
Cells, synthesized                            15,474           14,717           6,096            6,071
Cells, finished layout                        18,638           17,085           8,657            9,026
Cell area                                     2,711 um2        2,656 um2        1,212 um2        1,209 um2
Slice utilization (routed)                    54.5%            53.9%
Clock skew, insertion, tap spread (SS)                                          21.1, 342, 2.5   20.4, 335, 2.0
Static drop, worst rail                       0.28%            0.45%            1.47%            1.56%
Power at TT (estimate)                        19.9 mW          21.2 mW          161.9 mW         173.0 mW
Throughput, latency                                                             850.3, 16        1,000.0, 16
============================================= ================ ================ ================ ================

The 850 MHz top's figures are revision 1's (``phuket_afq_eco1``), which
equal its base's; the 1 GHz top is built at revision 1. Skew, insertion and
tap spread are in ps.

The slice's finished layout has 1,553 fewer cells at 1 GHz, 679 of them
hold buffers: without the flat 40 ps hold allowance its hold repair added
482 instead of 1,161. The hold at FF fell with it, from +10.6 to +7.5 ps,
and stays above the 5 ps that the crosstalk bound must leave (+7.0 ps
under it).

The slice's drop rose from 0.28% to 0.45% of the 0.5% allowed. Its worst
point moved from an SRAM's supply pins to ``clkbuf_leaf_0_clk`` at
(26.3, 60.75) um, a clock leaf buffer in the channel between two SRAMs,
and the clock's power rose from 1.6 to 1.9 mW with the clock. It is the
grade's thinnest margin after the hold.

The top's setup margin is its own compare in the final merge's lower skid,
as at 850 MHz; the row ends into the final merge keep +116.8 ps in flat
timing. The flat worst setup path is the func-mode timing of ``scan_out``
from the lockup latches (+47.6 ps against its 300 ps budget). The worst
logic path is the flow-state charge adder in the slices
(``u_flow.u3_charge[0]`` to ``u_flow.u4_word[29]``, +60.4 ps on sign-off's
extraction), and under the bound the slices' skid compare (+39.5 ps). The
worst paths of both 1 GHz levels and flat timing are tabled in
:doc:`033_worst_paths`.
