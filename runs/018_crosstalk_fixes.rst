Run 18: spacing, a setup margin and an edge limit against crosstalk
====================================================================

Run 17 left the slice 0.1 ps of setup under the crosstalk bound, against
the 10 ps that the specification's timing section asks it to leave, and
showed the spine's and the row ends' nets losing 49 to 218 ps to their
neighbours. Three changes went in (commit 4b1958f), each aimed at what run
17 found, followed by two scan and south budget changes that flat timing
asked for (commits 1132688 and 841d113, see the integration notes):

* **Spacing at the top.** Every signal net whose pins span 40 um or more
  (3,430 nets: the spine's buses, the hops to the row
  heads and from the row ends, and the register and round buses) gets a
  rule with twice the spacing on M2 to M7, and the top is routed globally
  anew under it. The top's signal layers were 4 to 10% used, so this costs
  little. The top's coupling fell from 45.3% to 23.8% of its wire
  capacitance (11.0 to 5.0 pF).
* **Setup margin and spacing in the slice.** The slice's long paths lose
  their time in many small steps, not on a few long nets, so spacing alone
  helped little: a trial with 163 nets spaced raised the bound from +0.1
  to +6.0 ps. The slice's repair at global routing now aims at 30 ps of
  setup beyond the need, sizing up the drivers of its late paths, and the
  nets of 10 um or more still on paths under 60 ps (35 in the final
  layout) get the spaced rule.
* **Edge limit into the slices.** The slice's timing views limit every input
  but ``clk`` to 118 ps edges, the router's own noise threshold, so that the
  top's design repair sharpens the nets among the slices, and sign-off's
  electrical check holds them to it at the top. Design repair at placement
  found 55 slow edges (25 in release 1.0).

The two budget changes also changed the slice's hold repair and so the
layout, and the figures below are those of the final layout, commit
841d113, with the same extraction and check as run 17. The layout of commit
1132688 had read +26.8 ps (slice), +43.3 ps (top) and +41.2 ps (flat) under
the bound, and the three changes alone (commit 4b1958f) +25.5, +42.8 and
+39.9 ps.

===================== ============ ================ ================ ========
Level, check          Mode         Grounded         Bound            Step
===================== ============ ================ ================ ========
Slice setup, SS       func         +23.6 → +30.6    +0.1 → +26.9     3.7
Slice hold, FF        func, shift  +10.4 → +10.9    +6.2 → +6.8      4.1
Top setup, SS         func         +59.9 → +54.4    +27.9 → +26.6    27.8
Top hold, FF          func, shift  +10.5 → +10.8    +10.6 → +10.8    0.0
Flat setup, SS        func         +32.0 → +54.4    +12.1 → +26.6    27.8
Flat setup, SS        shift        +469.5 → +471.0  +465.1 → +455.0  16.0
Flat hold, FF         func, shift  +10.4 → +10.8    +6.2 → +6.8      4.0
===================== ============ ================ ================ ========

================================ ================= ================= =======
Flat timing, setup at SS         Grounded          Bound             Step
================================ ================= ================= =======
Row ends to final merge          +76.4 → +74.8     +27.8 → +35.6     39.2
Merge hops between slices        +154.4 → +187.8   +106.8 → +156.1   31.7
Spine to the upper slices        +307.2 → +182.8   +176.6 → +132.1   50.7
Upper slices to the spine        +400.4 → +401.7   +182.5 → +321.6   80.1
Enqueue hops between slices      +397.7 → +368.8   +317.9 → +297.5   71.3
================================ ================= ================= =======

Every level now leaves the 10 ps of setup and 5 ps of hold that the
specification asks under the bound. The worst path under the bound is now
the top's own final merge compare (``u_final_merge.u_skid_lower``), whose
nets are short and unspaced, and which the slices' views do not touch; the
slice's is ``rnd_adv`` into ``u_fifo.round_g``, with a step of only 3.7 ps.
The spine lost grounded slack to its detours and the new edge buffers
(spine to the slices 307 → 183 ps), but its steps fell by a third to a
half. The enqueue hops cross a 10 um channel and are not spaced. Sign-off's
own timing of the final layout (``--only slack,electrical,sdc,clocks``):
slice setup +29.9 ps, hold +10.8 ps; top setup +62.6 ps, hold +10.8 ps;
electrical passes at both levels with the 118 ps limit on the slice inputs,
whose slowest edge is now 96.3 ps grounded and 98.0 ps under the bound
(189 ps before).

Cost of each change, from the router's logs:

================================ ===================== ===================== ===============
Change                           Wire length           Global route usage    Router DRC
================================ ===================== ===================== ===============
Spacing at the top (3,430 nets)  170,690 → 179,754 um  3.80% → 9.89%         0 → 0
Slice margin and spacing (35)    110,563 → 111,963 um  15.40% → 15.88%       0 → 0
Edge limit                       in the top's figure   no change             0 → 0
================================ ===================== ===================== ===============

The top's spacing raised M4's global route usage from 10.2% to 22.6% and
M2's from 4.3% to 16.5%, with no overflow. Cells: slice 18,207 → 18,447
(2,678.0 → 2,697.0 um2, with the scan budgets' hold buffers), top 7,913 →
8,352 (1,146.9 → 1,180.4 um2). The edge limit's share is what the top's
design repair at placement did: 55 slow edges (25 before), 88 cells resized
and 150 buffers added (22 and 75 before). Sign-off's DRC of the new layouts
is in run 19.

The twenty nets of 5 fF or more with the largest share of coupling, before
and after, as ``scripts/coupling_nets.py`` lists them from sign-off's SS
extraction and the routed DEF (generated; lengths in um by layer):

Top, release 1.0 (commit 065e789):

.. literalinclude:: 018_coupling_nets_top_before.txt

Top, after (commit 841d113):

.. literalinclude:: 018_coupling_nets_top_after.txt

Slice, release 1.0:

.. literalinclude:: 018_coupling_nets_slice_before.txt

Slice, after:

.. literalinclude:: 018_coupling_nets_slice_after.txt

The top's highest shares are now 59 to 78%, on nets of 24 to 41 um, most
of them below the 40 um span of the rule, on M3 to M5. The slice's list
hardly changed: 23 to 30 um nets, mostly on M6. Under the bound, the worst
setup path through any of these forty nets keeps 95 ps in the slice and
215 ps at the top, so none of them was spaced further.

Not done: shielding, since no single net stands out once the spine is
spaced, and another layer for the spine (M7 runs over the slices and is
1% used, but the spine's buses run along the rows, on the horizontal
layers).
