Run 26: ECO 1's first layouts
=============================

``make eco`` built both revised tops from working bases of commit 4fe8df2,
and sign-off ran on them with ``--only`` on the equivalence, RTL, frozen,
structure and crossing checks: every item passed, the frozen check 10 of
10, with 0 cells added, removed, resized or moved and 9 nets
rerouted at each top.

The script's first form held the other nets by ``dont_touch`` alone. The
router then still moved four nets beside the spare group to make room,
and one of them gained wire on M6, which the frozen check forbids. The
script now sets every other net's wire type to ``FIXED`` while the router
runs and restores it afterwards (design review, DR-24). With that, only the
nine nets whose pins change were rerouted, all of them on M1 to M5.

Timing of the revised eight-slice top at its own stage, as the script
reports it, was unchanged from the base: setup +59.9 ps at SS and hold
+13.1 ps at FF.
