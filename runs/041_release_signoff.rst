Run 41: whole sign-off of release 1.6
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran once, uninterrupted, from a clean
checkout of commit e0dce0d beside the project's other folders, with
``build/`` linked to an empty folder and an empty ``HOME``. It built every
layout of both grades, both ECOs included, signed off both slices side by
side and the six tops in three lines, and ran the project's checks on all
six tops, in 4,812 s with exit status 0. No sign-off run was made again
(the make file's one retry, for a bench that did not start, was not
needed).

All eight configurations gave SIGNOFF PASS and the project's checks passed
(``checks: pass``), so the run passed as a whole:

======================= ======= ========= ================
Sign-off run            Threads Time      Verdict
======================= ======= ========= ================
``afq_slice``           8       532 s     PASS, 28 checks
``afq_slice_1ghz``      6       699 s     PASS, 28 checks
``phuket_afq``          5       1,598 s   PASS, 29 checks
``phuket_afq_eco1``     5       1,599 s   PASS, 30 checks
``phuket_afq6``         5       1,248 s   PASS, 29 checks
``phuket_afq6_eco1``    5       1,248 s   PASS, 30 checks
``phuket_afq_1ghz``     5       1,619 s   PASS, 29 checks
``phuket_afq_eco2``     5       1,590 s   PASS, 30 checks
======================= ======= ========= ================

Each verdict line reads, for example::

    SIGNOFF PASS phuket_afq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS phuket_afq_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. csv-table::
   :header: "Level", "Setup, SS (ps)", "Hold, FF (ps)", "Setup, shift (ps)", "Power, TT (mW)", "Static drop", "Cells, synthesized / finished"

   "``afq_slice``", +59.1, +10.0, +248.7, 20.3, 0.32%, "15,499 / 18,729"
   "``afq_slice_1ghz``", +34.2, +10.7, +277.0, 21.5, 0.40%, "15,681 / 18,339"
   "``phuket_afq``", +77.6, +10.7, +534.9, 165.7, 1.51%, "6,133 / 8,747"
   "``phuket_afq_eco1``", +77.6, +10.7, +534.9, 165.7, 1.51%, "6,158 / 8,747"
   "``phuket_afq_eco2``", +77.6, +10.7, +534.9, 165.7, 1.51%, "6,087 / 8,747"
   "``phuket_afq6``", +96.2, +12.3, +528.9, 124.9, 1.58%, "6,042 / 8,028"
   "``phuket_afq6_eco1``", +96.2, +12.3, +528.9, 124.9, 1.58%, "5,991 / 8,028"
   "``phuket_afq_1ghz``", +66.2, +10.6, +537.0, 175.9, 1.59%, "6,205 / 9,374"

The figures come from each level's ``report.json``. The figures that
``--record`` wrote to ``runs/signoff.csv`` are the same, digit for digit,
as those that run 40 wrote (both its parts), and the finished pictures and
bump arrays came out unchanged, so the checkout stayed clean. The revised
tops have 0 cells added, removed, resized or moved against their bases;
``phuket_afq_eco1`` and ``phuket_afq6_eco1`` rerouted 9 nets and
``phuket_afq_eco2`` 27 (``frozen``; at most 9, 9 and 30), with nothing
changed on M6 to M9. Throughput is 850.3 M descriptors a second at
850 MHz and 1,000.0 at 1 GHz, and latency 16 cycles (15 at six slices).

Project checks
--------------

The checks ran on the derivative's line after its two sign-off runs, on
all six tops. Flat setup and hold at SS and FF, the crosstalk bound, the
clock, the cell mix, the floorplan and spare groups, the revision, scan
shift through every chain, and the four-state run each passed. The
crosstalk bound, in ps:

.. code-block:: text

   level       corner mode   check   grounded     bound    step  failing
   afq_slice   slow   func   setup       46.2      32.6    13.6  0
   afq_slice   fast   func   hold         9.9       9.2     0.7  0
   phuket_afq  slow   func   setup       77.6      32.6    45.0  0
   phuket_afq  fast   func   hold        10.7      10.0     0.7  0
   flat        slow   func   setup       55.5      32.6    22.9  0
   flat        fast   func   hold         9.9       9.2     0.7  0
   phuket_afq6 slow   func   setup       88.9      67.0    21.9  0
   phuket_afq6 fast   func   hold        12.3      10.8     1.5  0
   flat        slow   func   setup       55.5      32.7    22.8  0
   flat        fast   func   hold         9.9       9.2     0.7  0
   afq_slice_1ghz slow   func   setup       34.1      13.4    20.7  0
   afq_slice_1ghz fast   func   hold        10.7       9.3     1.4  0
   phuket_afq_1ghz slow   func   setup       56.1      45.3    10.8  0
   phuket_afq_1ghz fast   func   hold        10.6      10.1     0.5  0
   flat        slow   func   setup       33.7      33.1     0.6  0
   flat        fast   func   hold        10.6       9.3     1.3  0
   coupling-bound: pass

The revised tops' bound tables equal their bases' but for
``phuket_afq_eco2``'s setup, +32.5 ps at the top and flat. Other lines of
the checks' log:

.. code-block:: text

   flat-timing: slow func: setup WNS 46.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat-timing: fast func: hold WNS 10.2 ps, TNS 0.0 ps, 0 failing endpoints
   flat-timing: slow func: budget output mrg_e_valid ... -min -10 ps, seen -0.5 ps at u_slice_7/mrg_e_desc[63], margin 9.5 ps
   clock-checks: slow: pass skew: 21.2 ps ... (at most 100)
   clock-checks: slow: pass insertion_delay: 346.0 ps ... (at most 595)
   clock-checks: slow: pass tap_spread: 1.7 ps ... (at most 25 at SS)
   cell-mix: afq_slice: pass hold buffers: 1178 named hold<n> and 0 other delay cells, 103.3 um2 of 2726.5 um2, 3.8% (under 10%)
   cell-mix: phuket_afq: pass hold buffers: 299 named hold<n> and 0 other delay cells, 27.7 um2 of 1239.2 um2, 2.2% (under 10%)
   check-top-floorplan: pass slice_utilization: 54.7% of the slice core in final.def (54 +- 1)
   check-top-floorplan: pass channels: 10.37 10.37 10.37 10.37 10.37 10.37 um between neighbours (above 0, at most 12)
   check-top-floorplan: pass spare_groups: 40 groups, 360 cells, 4.12% of the layout's 8747 cells (40 groups, 360 cells)
   checks: pass

The eight-slice figures above are ``phuket_afq``'s; the derivative's flat
setup and hold are +46.6 and +10.2 ps, with skew, insertion and tap spread
of 23.0, 322.2 and 1.2 ps at SS, and the 1 GHz top's +34.7 and +10.2 ps,
with 25.4, 348.0 and 1.3 ps.

Mutants
-------

Sign-off's mutants check caught every mutant of its draws at the
eight-slice tops and the 1 GHz top (30 of 30, control 20 of 20), mutant 29
among them, which the ``advance`` run's directed case now catches. Release
1.3's survivors stand within the bars: mutant 108 in both slices' control
draw (19 of 20, at least 70%; ``candidate_valid`` stuck at 1 in
``afq_flow_state.sv``, line 166) and mutant 22 at the derivative and its
revision (29 of 30, at least 85%; a bit of ``ring_generation`` inverted in
``afq_fifo_mgr.sv``, line 226).

The release bars (``--release``) are not part of this run; run 42 ran them
on its build.
