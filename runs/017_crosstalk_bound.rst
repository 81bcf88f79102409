Run 17: the crosstalk bound on the layout of release 1.0
=========================================================

Every timing figure of release 1.0 grounds each coupling capacitance, as if
the neighbours of every net were quiet. Sign-off's own extraction of the
1.0 layout puts 46% of the slice's wire capacitance (7.4 of 16.3 pF) and
45% of the top's (11.0 of 24.2 pF) into couplings. ``make coupling-bound``
(commit 065e789, which changes no layout) times each level and both levels
together on that extraction twice: grounded, and under the bound of the
specification's timing section, with every coupling counted twice for setup
at SS and not at all for hold at FF.

===================== ============ ========== ========== ========
Level, check          Mode         Grounded   Bound      Step
===================== ============ ========== ========== ========
Slice setup, SS       func         +23.6      +0.1       23.5
Slice hold, FF        func, shift  +10.4      +6.2       4.2
Top setup, SS         func         +59.9      +27.9      32.0
Top hold, FF          func, shift  +10.5      +10.6      -0.1
Flat setup, SS        func         +32.0      +12.1      19.9
Flat setup, SS        shift        +469.5     +465.1     4.4
Flat hold, FF         func, shift  +10.4      +6.2       4.2
===================== ============ ========== ========== ========

Slack in ps. Nothing failed, but the slice kept 0.1 ps and flat timing
12.1 ps, short of or near the 10 ps that the bound must leave. The slice's
worst path runs from ``mrg_w_round[2]`` through the merge compare into
``u_merge.mrg_e_round[7]``: 34.3 ps of its step is spread over about 25
stages at 1 to 5 ps each, mostly through slower edges, with one 11.7 fF net
behind an ``XOR2x2`` and a 39 fF select net of fanout 52. In flat timing the
worst end is the slice's own skid compare, ``u_merge.u_skid.stored_min``.

The spine showed the largest steps, with far more slack:

================================ ========== ========== ========
Flat timing, setup at SS         Grounded   Bound      Step
================================ ========== ========== ========
Row ends to final merge          +76.4      +27.8      48.6
Merge hops between slices        +154.4     +106.8     47.6
Spine to the upper slices        +307.2     +176.6     130.6
Upper slices to the spine        +400.4     +182.5     217.9
================================ ========== ========== ========

The twenty nets with the largest share of coupling, among those of 5 fF or
more, are bundled nets: at the top 82 to 90% coupling, 21 to 100 um long,
mostly on M2 and M4 where the spine's buses run side by side; in the slice
75 to 86%, 23 to 80 um, mostly M6. The top's five worst (the
output of ``scripts/coupling_nets.py``, full lists in run 18):

    share  total fF coupling fF length um  layers (um)    net
    90.4%      6.95        6.28      30.7  M2:30          net396
    89.2%     12.58       11.22      59.0  M2:59          _05007_
    88.8%      5.06        4.50      20.6  M4:20          net1517
    87.6%     13.16       11.53      59.9  M2:55 M4:5     _05005_
    86.6%      5.60        4.85      22.7  M3:3 M5:19     _03530_

The slice inputs' edges were also read from the same extraction at SS:
111 of them were slower than the router's noise threshold of 118 ps (run
10 counted 12 by the router's own estimate), 94 of them the row heads'
``enq_w_desc``, up to 189 ps.

Run 18 acts on these figures.
