Run 18: spacing, a setup margin and an edge limit against crosstalk
====================================================================

Run 17 left the slice 0.1 ps of setup under the crosstalk bound, against
the 10 ps that the specification's timing section asks it to leave, and
showed the spine's and the row ends' nets losing 49 to 218 ps to their
neighbours. Three changes went in (commit 4b1958f), each aimed at what run
17 found, followed by three budget changes that flat timing asked for (commits
1132688, 841d113 and 2817f55, see the integration notes):

* **Spacing at the top.** Every signal net whose pins span 40 um or more
  (3,379 nets: the spine's buses, the hops to the row
  heads and from the row ends, and the register and round buses) gets a
  rule with twice the spacing on M2 to M7, and the top is routed globally
  anew under it. The top's signal layers were 4 to 10% used, so this costs
  little. The top's coupling fell from 45.3% to 22.7% of its wire
  capacitance (11.0 to 4.7 pF).
* **Setup margin and spacing in the slice.** The slice's long paths lose
  their time in many small steps, not on a few long nets, so spacing alone
  helped little: a trial with 163 nets spaced raised the bound from +0.1
  to +6.0 ps. The slice's repair at global routing now aims at 30 ps of
  setup beyond the need, sizing up the drivers of its late paths, and the
  nets of 10 um or more still on paths under 60 ps (49 in the final
  layout) get the spaced rule.
* **Edge limit into the slices.** The slice's timing views limit every input
  but ``clk`` to 118 ps edges, the router's own noise threshold, so that the
  top's design repair sharpens the nets among the slices, and sign-off's
  electrical check holds them to it at the top. Design repair at placement
  found 58 slow edges (25 in release 1.0).

Each of the three budget changes also changed the slice's repair, and so
the layout. The figures below are those of the final layout, commit
2817f55, with the same extraction and check as run 17. Along the way the
three changes alone (commit 4b1958f) had read +25.5 ps (slice), +42.8 ps
(top) and +39.9 ps (flat) under the bound, and the layout of commit 841d113
+26.9, +26.6 and +26.6 ps.

===================== ============ ================ ================ ========
Level, check          Mode         Grounded         Bound            Step
===================== ============ ================ ================ ========
Slice setup, SS       func         +23.6 → +47.0    +0.1 → +30.1     16.9
Slice hold, FF        func         +10.4 → +10.1    +6.2 → +8.6      1.5
Slice hold, FF        shift        +10.4 → +10.1    +6.2 → +6.6      3.5
Top setup, SS         func         +59.9 → +55.5    +27.9 → +28.8    26.7
Top hold, FF          func, shift  +10.5 → +10.7    +10.6 → +10.6    0.1
Flat setup, SS        func         +32.0 → +55.5    +12.1 → +28.8    26.7
Flat setup, SS        shift        +469.5 → +457.6  +465.1 → +452.6  5.0
Flat hold, FF         func, shift  +10.4 → +10.1    +6.2 → +8.0      2.1
===================== ============ ================ ================ ========

================================ ================= ================= =======
Flat timing, setup at SS         Grounded          Bound             Step
================================ ================= ================= =======
Row ends to final merge          +76.4 → +82.5     +27.8 → +44.1     38.4
Merge hops between slices        +154.4 → +220.9   +106.8 → +189.4   31.5
Spine to the upper slices        +307.2 → +278.5   +176.6 → +219.3   59.2
Upper slices to the spine        +400.4 → +419.5   +182.5 → +344.2   75.3
Enqueue hops between slices      +397.7 → +438.9   +317.9 → +343.1   95.8
================================ ================= ================= =======

Every level now leaves the 10 ps of setup and 5 ps of hold that the
specification asks under the bound. The worst path under the bound at the
top and in flat timing is the top's own final merge compare
(``u_final_merge.u_skid_lower``), whose nets are short and unspaced. The
spine's steps fell by about half (row ends and merge hops by a fifth to a
third). The enqueue hops cross a 10 um channel, are not spaced, and keep
343 ps. Under the bound the slowest edge at a slice input is 104.5 ps
(``u_slice_3/mrg_w_prio[6]``, 103.4 ps grounded), against 189 ps in
release 1.0. Sign-off's own figures of this layout are in run 19.

Cost of each change, from the router's logs:

================================ ===================== ===================== ===============
Change                           Wire length           Global route usage    Router DRC
================================ ===================== ===================== ===============
Spacing at the top (3,379 nets)  170,690 → 179,292 um  3.80% → 10.23%        0 → 0
Slice margin and spacing (49)    110,563 → 110,759 um  15.40% → 15.76%       0 → 0
Edge limit                       in the top's figure   no change             0 → 0
================================ ===================== ===================== ===============

The top's spacing raised M4's global route usage from 10.2% to 23.1% and
M2's from 4.3% to 16.7%, with no overflow. Cells: slice 18,207 → 18,152
(2,678.0 → 2,664.2 um2), top 7,913 → 8,282 (1,146.9 → 1,168.0 um2). The
edge limit's share is what the top's design repair at placement did: 58
slow edges (25 before), 103 cells resized and 159 buffers added (22 and 75
before). Sign-off's DRC of the new layouts is in run 19.

The twenty nets of 5 fF or more with the largest share of coupling, before
and after, as ``scripts/coupling_nets.py`` lists them from sign-off's SS
extraction and the routed DEF (generated; lengths in um by layer):

Top, release 1.0 (commit 065e789):

.. literalinclude:: 018_coupling_nets_top_before.txt

Top, after (commit 2817f55):

.. literalinclude:: 018_coupling_nets_top_after.txt

Slice, release 1.0:

.. literalinclude:: 018_coupling_nets_slice_before.txt

Slice, after:

.. literalinclude:: 018_coupling_nets_slice_after.txt

The top's highest shares are now 62 to 69%, on nets of 30 to 42 um, most
of them below the 40 um span of the rule, on M2 to M7. The slice's list
hardly changed: 23 to 100 um nets, mostly on M5 and M6. Under the bound,
the worst setup path through any of these forty nets keeps 72 ps in the
slice and 401 ps at the top, so none of them was spaced further.

Not done: shielding, since no single net stands out once the spine is
spaced, and another layer for the spine (M7 runs over the slices and is
1% used, but the spine's buses run along the rows, on the horizontal
layers).
