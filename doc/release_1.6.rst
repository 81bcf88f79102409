Phuket-AFQ release 1.6
======================

Release 1.6 mends three faults of the RTL and two of the hand-off files,
and lays out and signs off every level once more. The block's function,
ports, registers and metal revisions are those of release 1.5; what changes
is the behaviour at reset entry, after an east stall and in ``STATUS[2]``,
the top's timing views at ``scan_en``, and the slice's port budgets.

RTL
---

Reset entry
   The registers that drive ``enq_ready``, ``deq_valid`` and ``reg_ack``
   entered reset at the same edge as the logic behind them, so a transfer
   could complete at the edge that reset that logic. They now enter reset
   at the third edge after ``rst_n`` falls, as before, and the logic behind
   them at the fourth. Both leave reset at the same edge as before, and
   every output is still driven from a register. The interface's section
   Reset gives the edges, and ``rst_n`` must now stay low across at least
   two rising edges.

Merge chain after a stall
   A merge skid buffer raised ready only with one of its four entries in
   use, but a push arrives three edges after the ready that allowed it, so
   a buffer that drained after an east stall ran empty for a cycle at every
   merge hop. Ready is now high while the entries held, plus one push for
   each of the last two cycles with ready high, leave one entry free. The
   buffer cannot overflow, keeps four entries, and a drained buffer raises
   ready with three held, so the east port issues one descriptor a cycle
   after a stall (0.9375 a cycle with ``deq_ready`` low one cycle in 16,
   against 0.875 in release 1.5).

Block empty
   ``STATUS[2]`` read 1 for a cycle after a take that met the last issue,
   because the ingress counts a kept descriptor one edge after taking it.
   Emptiness now also requires that the ingress input register holds no
   descriptor that it will keep, which makes it exact.

Each fault has a test that fails on release 1.5's RTL and passes on 1.6's:
``make reset-entry`` (a bench of the top's RTL that fails any transfer at an
edge at which the logic behind its port is in reset; it is in CI with its
planted fault), and new checks in the sign-off bench's ``workload`` and
``registers`` runs (run 39).

Hand-off files
--------------

* Every top's Liberty views now carry ``scan_en``'s setup and hold checks.
  The top's abstract lifts the func constraints' case analysis on
  ``scan_en``, as the slice's does, and reads both checks back from each
  view it writes.
* The slice's port budgets are paired across every hop between slices in
  both grades: a hop's output and input maxima add up to the period less
  35 ps plus 50 ps for the channel, and outputs hold 10 ps past the clock
  while inputs are held from 15 ps before it, which leaves 25 ps for the
  taps' skew. The 1 GHz slice's merge-ready hop was 115 ps short and the
  scan hop in mode ``shift`` 465 ps short in both grades (specification,
  section Slice port budgets).

Layout
------

The mended register port synthesizes with the ``STATUS`` address in two
nets, so ECO 2 joins them with one more spare AO21, and its derived ceiling
against the base is 30 nets instead of 28 (specification, section ECO 2).
The register port's logic finder also keeps the address parts joined with
the read decode on M2 to M5, which the 1 GHz top's synthesis needed
(run 39).

Sign-off
--------

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit e0dce0d, with an empty build folder, built every layout
of both grades, both ECOs included, and gave SIGNOFF PASS on all eight
configurations: ``afq_slice`` 28 checks, ``afq_slice_1ghz`` 28,
``phuket_afq`` 29, ``phuket_afq_eco1`` 30, ``phuket_afq_eco2`` 30,
``phuket_afq6`` 29, ``phuket_afq6_eco1`` 30 and ``phuket_afq_1ghz`` 29. The
project's checks passed on all six tops in the same run (run 41). The
release bars (``--release``) then passed on all eight configurations on
run 41's build (run 42).

Known limits
------------

Release 1.3's known limits stand for both grades (release 1.5's note lists
them), and the thinnest margins are in the README. Mutant 29 of sign-off's
draw at the eight-slice tops, ``behind_valid[3]`` stuck at 1 in the merge
skid buffer's minimum, is caught by a directed case in the ``advance`` run
(commit cf6ca70); run 41 caught every mutant of the draws at the
eight-slice tops.
