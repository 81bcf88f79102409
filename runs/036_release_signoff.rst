Run 36: whole sign-off of release 1.5
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
6a5b62c, with ``build/`` linked to an empty folder and an empty ``HOME``.
It built every layout of both grades, both metal changes included, in
about 18 minutes on 8 threads, signed off both slices side by side (the
850 MHz slice on 8 threads, the 1 GHz slice on 6), then the six tops in
three lines of 5 threads each, and ran the project's checks on all six tops
at the end of the derivative's line. The whole run took 11,306 s (188 minutes).

======================= ======= ========= ================
Sign-off run            Threads Time      Verdict
======================= ======= ========= ================
``afq_slice``           8       1,151 s   PASS, 28 checks
``afq_slice_1ghz``      6       1,457 s   PASS, 28 checks
``phuket_afq``          5       3,997 s   PASS, 29 checks
``phuket_afq_eco1``     5       3,586 s   PASS, 30 checks
``phuket_afq6``         5       3,021 s   PASS, 29 checks
``phuket_afq6_eco1``    5       3,027 s   PASS, 30 checks
``phuket_afq_1ghz``     5       4,029 s   PASS, 29 checks
``phuket_afq_eco2``     5       3,559 s   PASS, 30 checks
``make checks``, six    5       2,739 s   ``checks: pass``
tops
======================= ======= ========= ================

No sign-off run was made again for the bench-start fault. Every figure was
written to ``runs/signoff.csv``, which this commit holds, so the release
bars (``--release``, which the command takes only in a run of its own) can
compare with it.

Before the run
--------------

Two whole sign-offs stopped within seconds and were not counted: the
command refused ``--release`` and ``--record`` in one run, and the revised
tops' build targets were misnamed (commit 90ed4ce). A third was stopped by
hand a minute in, when the 1 GHz top's first layout with spare flops was
seen to miss the hold margin of the crosstalk bound (run 35); commit 6a5b62c
gives every register of the register port 8 ps more hold margin in the
layout's constraints of both grades, and the run above started from it.
The layouts are those of the working build of the same commit (the slices'
and the 1 GHz top's final DEF have the same SHA-256).

Figures
-------

.. csv-table::
   :header: "Level", "Setup, SS (ps)", "Hold, FF (ps)", "Setup, shift (ps)", "Power, TT (mW)", "Static drop", "Cells, synthesized / finished"

   "``afq_slice``", +50.2, +9.7, +852.6, 19.8, 0.28%, "15,474 / 18,558"
   "``afq_slice_1ghz``", +54.0, +10.5, +877.8, 21.0, 0.33%, "14,717 / 17,098"
   "``phuket_afq``", +75.8, +10.7, +501.9, 161.4, 1.46%, "6,096 / 8,791"
   "``phuket_afq_eco1``", +75.8, +10.7, +501.9, 161.4, 1.46%, "6,131 / 8,791"
   "``phuket_afq_eco2``", +75.8, +10.7, +501.9, 161.4, 1.46%, "6,147 / 8,791"
   "``phuket_afq6``", +69.2, +14.2, +476.4, 121.6, 1.54%, "5,892 / 7,953"
   "``phuket_afq6_eco1``", +69.2, +14.2, +476.4, 121.6, 1.54%, "5,953 / 7,953"
   "``phuket_afq_1ghz``", +51.7, +11.9, +394.3, 172.0, 1.55%, "6,071 / 9,006"

The revised tops' cells are their bases', with 0 added, moved or removed;
``phuket_afq_eco1`` and ``phuket_afq6_eco1`` rerouted 9 nets each and
``phuket_afq_eco2`` 24 against the base (at most 9, 9 and 28). The
throughput is 850.3 M descriptors a second at 850 MHz and 1,000.0 at 1 GHz,
and the latency 16 cycles (15 at six slices). The mutants checks caught
every mutant of the main draw at each level but the derivative (96.67%,
the known survivor of its draw) and 95% of the slices' control draw (the
known survivor), against bars of 85% and 70%.

The project's checks (crosstalk bound, flat timing, clock checks, cell mix,
floorplan and spares, revision, scan shift through every chain, four-state
run) passed on every top; their figures are in the measured-results
document, section Release 1.5. The 1 GHz top's hold under the bound, which
run 35 missed at 2.8 ps, is +11.4 ps.

Hand-off
--------

On the same build, ``make handoff`` gathered the views of all eight levels
in ``build/handoff/``, ten files each (GDS, LEF, Liberty at three corners,
netlist, parasitics at two corners and the constraints of both modes), 80
in all, ``phuket_afq_eco2``'s beside the others.

Worst paths
-----------

``make worst-paths`` summarizes each level's worst paths from this run's
reports in ``036_worst_paths.rst``.
