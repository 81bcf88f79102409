Run 6: slice sign-off with the budgets from flat timing
========================================================

Flat timing of run 8's predecessor (both levels routed, every slice with its
own SPEF) saw the spine's wires take 650 ps into the farthest slices' south
inputs and 747 ps out of their south outputs, against slice budgets of 600
ps, and the row ends' compare take 863 ps after ``mrg_e`` against 850 ps. The
slice was rebuilt with 700 ps in and 800 ps out on the south edge and 900 ps
out on ``mrg_e``, and signed off whole with ``--record``.

26 checks passed. Only ``mutants`` failed (76.7%, 23 of 30 caught, against
85%): the slice's own draw found survivors in the merge tie alternation, the
slice's priority claim and the scrub's timing, which the top's draw had not
drawn.

=========================== ======================
Figure                      Value
=========================== ======================
Setup WNS, SS               +25.6 ps
Hold WNS, FF                +10.4 ps
Shift setup, SS             +844 ps
Clock insertion, SS         160 ps
Register skew               12.2 ps
IR drop                     0.33% (limit 0.5%)
Power                       19.9 mW (estimate)
Utilization                 54.6%
Cells, placed               18,207
=========================== ======================
