Run 8: top sign-off and the static drop
=======================================

The whole sign-off of the top (commit ccc6052) passed 27 checks and failed
two: ``levels``, because the slice's own run failed on ``mutants``, and
``ir``:

    fail drop/VDD: 2.6903 % (at most 2.5), 18.8 mV at u_slice_5 (188.568, 43.683)

The feed points then came from a bump array on a 25 um grid that took no
account of the mesh. The M9 straps come in VDD and VSS pairs 21.6 um apart,
so about a quarter of the 16 um pads had no strap of their net under them
and fed the nearest one at a single point. The worst drop sat at the slices
of the second and third columns, farthest from a fed strap.

The bumps now stand over the straps they feed: one pad on every strap pair
along a row, nets alternating, rows 21.6 um apart, three points on the strap
under each pad. The grid and the layout are unchanged.

=================== ========== ==========
Figure              Before     After
=================== ========== ==========
VDD drop            2.69%      2.33%
Feed points (VDD)   240        312
Top power           162 mW     162 mW
=================== ========== ==========

With the slice's own 0.33%, the drop of the two levels adds to 2.66%, inside
the 3% of the requirements. Power rests on the macros' typical Liberty and is
an estimate.
