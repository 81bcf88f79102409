Run 40: whole sign-off of release 1.6
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
b876d41 beside the project's other folders, with ``build/`` linked to an
empty folder and an empty ``HOME``. It built every layout, signed off both
slices side by side and the six tops in three lines, and ran the project's
checks, in 4,552 s. A first start of the same run from a checkout elsewhere
was stopped after the slices and three tops had passed, because from there
the sign-off command found no lock to compare (``N/A lock``); it is not
counted.

All eight configurations gave SIGNOFF PASS, but the project's checks failed
on two items, so the run failed as a whole:

.. code-block:: text

   check-top-floorplan: fail spare_groups: 40 groups, 360 cells, 4.12% of the layout's 8747 cells (39 groups, 351 cells)
   coupling-bound: fail margin: afq_slice_1ghz fast func hold 3.6 ps under the bound, below the margin of 5 ps

* The mended register port was placed where no grid group lies within
  17 um of its state register, so the top's placement added two groups
  beside it, as its rule says, and the specification's spare table still
  gave 39. The table now gives 40 groups (commit d3b48cd), and the floorplan
  check passed on run 40's build.
* The 1 GHz slice's skid data inputs (``u_merge.u_skid.entry_desc[3][49]``
  from ``mrg_w_desc[49]``) kept 8.9 ps of hold with the couplings as ground
  and 3.6 ps without them, once the paired budgets held those inputs from
  -15 ps. The 1 GHz slice's layout gives the inputs from a neighbouring
  slice 8 ps more (commit d3b48cd).

The 1 GHz top then stopped twice at its route's guard on the register
port's decode nets, which its synthesis had inverted; the logic finder
takes the inverted address nets too (commit 6084280). The eight-slice top
and its revised tops rebuild to the same final DEF as in this run; the
derivative keeps one more net on M2 to M5 and was laid out again.

The 1 GHz slice, the 1 GHz top and both derivative configurations were
therefore signed off again on the same build, each with ``--record``, from
commit 6084280, and the project's checks ran again on those tops
(run 40, second part, below).

First part: commit b876d41
--------------------------

======================= ======= ========= ================
Sign-off run            Threads Time      Verdict
======================= ======= ========= ================
``afq_slice``           8       517 s     PASS, 28 checks
``afq_slice_1ghz``      6       677 s     PASS, 28 checks (laid out again below)
``phuket_afq``          5       1,596 s   PASS, 29 checks
``phuket_afq_eco1``     5       1,542 s   PASS, 30 checks
``phuket_afq_eco2``     5       1,542 s   PASS, 30 checks
``phuket_afq6``         5       1,210 s   PASS, 29 checks (laid out again below)
``phuket_afq6_eco1``    5       1,252 s   PASS, 30 checks (laid out again below)
``phuket_afq_1ghz``     5       1,607 s   PASS, 29 checks (laid out again below)
======================= ======= ========= ================

.. csv-table::
   :header: "Level", "Setup, SS (ps)", "Hold, FF (ps)", "Setup, shift (ps)", "Power, TT (mW)", "Static drop", "Cells, synthesized / finished"

   "``afq_slice``", +59.1, +10.0, +248.7, 20.3, 0.32%, "15,499 / 18,729"
   "``phuket_afq``", +77.6, +10.7, +534.9, 165.7, 1.51%, "6,133 / 8,747"
   "``phuket_afq_eco1``", +77.6, +10.7, +534.9, 165.7, 1.51%, "6,158 / 8,747"
   "``phuket_afq_eco2``", +77.6, +10.7, +534.9, 165.7, 1.51%, "6,087 / 8,747"

The revised tops have 0 cells added, moved or removed against the base;
``phuket_afq_eco1`` rerouted 9 nets and ``phuket_afq_eco2`` 27 (at most 9
and 30). Throughput is 850.3 M descriptors a second and latency 16 cycles.
The slice's shift setup fell from +852.6 to +248.7 ps because its
``scan_out`` now leaves 4,600 ps outside instead of 4,000 ps.

The project's checks on the eight-slice top and its revised tops passed
(the floorplan check on the second try, after the table's fix): flat setup
+46.6 ps and hold +10.2 ps; under the crosstalk bound setup +32.6 ps at
slice, top and flat, hold +9.2, +10.0 and +9.2 ps; skew 21.2 ps, insertion
346.0 ps and tap spread 1.7 ps at SS; slice utilization 54.7%; scan shift
through all eight chains and the four-state run passed.

Second part: commit 6084280
---------------------------

On run 40's build, updated by ``make layouts`` to commit 6084280 (the
eight-slice top and its revised tops came out with the same final DEF), the
changed levels were signed off again, each with ``--record``: the 1 GHz
slice at commit d3b48cd (its layout does not read the file that 6084280
changed), the 1 GHz top and both derivative configurations at 6084280.

======================= ======= ========= ================
Sign-off run            Threads Time      Verdict
======================= ======= ========= ================
``afq_slice_1ghz``      12      355 s     PASS, 28 checks
``phuket_afq_1ghz``     7       1,097 s   PASS, 29 checks
``phuket_afq6``         7       806 s     PASS, 29 checks
``phuket_afq6_eco1``    7       795 s     PASS, 30 checks
======================= ======= ========= ================

.. csv-table::
   :header: "Level", "Setup, SS (ps)", "Hold, FF (ps)", "Setup, shift (ps)", "Power, TT (mW)", "Static drop", "Cells, synthesized / finished"

   "``afq_slice_1ghz``", +34.2, +10.7, +277.0, 21.5, 0.40%, "15,681 / 18,339"
   "``phuket_afq_1ghz``", +66.2, +10.6, +537.0, 175.9, 1.59%, "6,205 / 9,374"
   "``phuket_afq6``", +96.2, +12.3, +528.9, 124.9, 1.58%, "6,042 / 8,028"
   "``phuket_afq6_eco1``", +96.2, +12.3, +528.9, 124.9, 1.58%, "5,991 / 8,028"

``phuket_afq6_eco1`` rerouted 9 nets against its base, with no cell added,
moved or removed. Throughput is 1,000.0 M descriptors a second at 1 GHz and
850.3 at six slices, and latency 16 and 15 cycles.

The project's checks then passed on those tops (``make checks-1ghz``,
``make checks-top6``, and the revised top's checks on ``phuket_afq6_eco1``):

.. code-block:: text

   level       corner mode   check   grounded     bound    step  failing
   afq_slice_1ghz slow   func   setup       34.1      13.4    20.7  0
   afq_slice_1ghz fast   func   hold        10.7       9.3     1.4  0
   phuket_afq_1ghz slow   func   setup       56.1      45.3    10.8  0
   phuket_afq_1ghz fast   func   hold        10.6      10.1     0.5  0
   flat        slow   func   setup       33.7      33.1     0.6  0
   flat        fast   func   hold        10.6       9.3     1.3  0
   coupling-bound: pass

The 1 GHz slice's hold under the bound rose from 3.6 to 9.3 ps, and its
setup under the bound fell from 33.8 to 13.4 ps (against 10 ps), the cost
of the hold buffers on its neighbour inputs. At six slices the bound leaves
setup +67.0 / +32.7 ps (top / flat) and hold +10.8 / +9.2 ps. Skew,
insertion and tap spread at SS are 25.4, 348.0 and 1.3 ps at the 1 GHz top
and 23.0, 322.2 and 1.2 ps at the derivative.

With both parts, every configuration of release 1.6 has SIGNOFF PASS and
the project's checks pass on all six tops, but not from one uninterrupted
``make signoff``: the eight-slice levels and the 850 MHz slice come from
the first part (b876d41, whose layouts 6084280 rebuilds unchanged), and
the other four from the second.

The mutants checks kept release 1.5's survivors (108 in the slices' control
draw, 22 at the derivative) and one new one at the eight-slice tops,
mutant 29 (``behind_valid[3]`` stuck at 1 in ``afq_merge_skid.sv``, line
94), all within the bars. A directed case in the ``advance`` run (commit
cf6ca70) catches mutant 29 in CI's mutants check; the tops were not signed off
again with it.

Not run: the release bars (``--release``).
