Run 39: first layouts of the mended RTL
=======================================

The RTL of release 1.6 mends three faults: the port registers now enter
reset one edge ahead of the logic behind them, the merge skid buffer's
ready counts the pushes still in flight, and block empty counts a
descriptor held in the ingress input register. Every level was laid out
again from it in the working build, on 8 threads, with a trial sign-off of
the 850 MHz slice, before the whole sign-off (run 40).

Benches
-------

The new tests (commit 3e3c9f8) fail on release 1.5's RTL and pass on the
mended RTL, at the eight-slice top and the derivative:

======================================== ======================================= ==========
Test                                     Release 1.5                             Mended
======================================== ======================================= ==========
``make reset-entry``                     FAIL: 24 taken, 24 issued, 5            PASS
                                         acknowledged at the edge that reset
                                         the logic behind the port
Gap after an east stall (``workload``)   FAIL: descriptor 18 edges old held      pass
One stall in 16 (``workload``)           FAIL: 0.8750 a cycle (0.8960 at six)    0.9375
``STATUS`` at a take (``registers``)     FAIL: reads 0x7                         reads 0x3
======================================== ======================================= ==========

The first mend of block empty also counted a descriptor that the ingress
was dropping, and revision 2's bench failed at the edge where a drop meets
the ``STATUS`` acknowledge ("reads 00000013 then 00000007, expected 17 then
7"). Counting only a descriptor that will be kept (commit d7f1939) passed
all twelve runs at ``phuket_afq``, ``phuket_afq6``, ``phuket_afq_eco2`` and
``phuket_afq_1ghz``.

Layout
------

A trial ``signoff run`` of the 850 MHz slice on the first layout (before
the port budgets were paired) passed 28 checks and failed ``record`` alone,
on the synthesized cell count against release 1.5's record:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail synth_cells: 14616, recorded as 15474 (within 309)

The slice synthesizes to 14,616 cells against 15,480 for release 1.5's RTL
with the same tools, while its area falls only from 3,818 to 3,806 um2. The
new whole sign-off records the figure again.

Two layout steps stopped, each at a guard of its own:

* ECO 2 on revision 1: "eco: no net of the base carries status_address".
  The mended register port's synthesis leaves the ``STATUS`` address in two
  nets (lower and upper bits). The script now joins them with a spare AO21,
  which makes ECO 2 23 nets against revision 1 and raises the derived
  ceiling against the base from 28 to 30 (commit 6447b97). Its new paths
  keep +94.6 and +68.8 ps of hold.
* The 1 GHz top's route: "3 decode nets (reset address_high read_reset)
  found". Its synthesis joined the lower address bits with the read decode.
  The finder now also takes either address part joined with the read
  decode (commit b876d41), and the top routes with ``read_reset_low`` among
  its kept nets.

With the paired port budgets (commit fbade58) the layouts' own timing,
from the finish logs of the working build of b876d41:

=================== =========== ========== ============ ================ ======
Level               Setup, SS   Hold, FF   Cells        Area, no macros  Hold
                                                        (um2)            buf.
=================== =========== ========== ============ ================ ======
``afq_slice``       +45.3       +10.2      18,729       2,726.5          3.8%
``afq_slice_1ghz``  +43.0       +9.1       18,242       2,682.1          2.3%
``phuket_afq``      +66.6       +10.5      8,747        1,239.2          2.2%
``phuket_afq6``     +75.9       +12.8      8,028        1,159.8          1.8%
``phuket_afq_1ghz`` +44.6       +12.1      9,311        1,250.9          2.8%
=================== =========== ========== ============ ================ ======

The slice's outline follows its cells: 111.888 x 75.600 um, and the
eight-slice die 499.392 x 199.800 um (99,778 um2). The 850 MHz slice's
setup fell from +52.3 ps (first layout, unpaired budgets) to +45.3 ps, as
its enqueue and merge-ready outputs now leave 700 ps outside instead of
650 ps.

Not checked in this run: the tops' sign-off, flat timing and the crosstalk
bound, which run 40 covers.
