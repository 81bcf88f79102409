Run 25: first sign-off of the base with spare cells
====================================================

The whole sign-off of the slice and of both tops ran on a working build of
commit 129347e, the first in which every level carries spare cells and the
tops the metal revision's tie cells:

    SIGNOFF PASS afq_slice: 29 passed
    SIGNOFF FAIL phuket_afq: electrical, record
    SIGNOFF FAIL phuket_afq6: electrical

Both tops failed one item of the electrical check, the edge at a slice
input: at ``u_slice_3/mrg_w_prio[6]`` in the eight-slice top the slew was
120.2 ps against the slice views' limit of 118 ps (102.8 ps in release
1.2, run 23), and the derivative's matching hop failed the same way. The
eight-slice top's ``record`` item failed because its figures had moved by
more than 2% from those recorded in run 23, as a new layout does; that item
passes again once the new figures are recorded.

Cause. The spare groups in the slice's band under the SRAMs moved the
slice's input cells, and ``mrg_w_prio[6]``'s input buffer stood at the end
of a 76 um wire from its pin. The slice's pin then loads the driving slice's
output with 13.4 fF. The slice's outputs were driven by the cells that
repair left on them, weaker than the driver that the slice's constraints
assume for every input.

Fix (commit 39ea9f6). Every slice output is buffered by a BUFx4, the
driver that the slice's constraints take for its inputs, so that what a
slice's view promises to drive matches what the next slice's inputs are
timed with. In a working build of that commit the same edge read 99 ps.
The change is C-5 of the design review.
