Run 22: the derivative's clock tree and its flat timing
========================================================

The project's checks, run on the derivative's first layout (run 21) once
they took the slice count from the design, passed but showed two things
that the eight-slice top does not:

    flat-timing: slow func: budget output mrg_e_* -min 0 ps, seen -13.5 ps at u_afq.u_slice_5/mrg_e_desc[24], margin -13.5 ps (budget exceeded)
    flat-timing: fast func: budget output mrg_e_* -min 0 ps, seen -1.2 ps at u_afq.u_slice_5/mrg_e_desc[24], margin -1.2 ps (budget exceeded)
    flat-timing: slow func: budget output init_done rnd_mask[*] ... -min -20 ps, seen -31.3 ps at u_afq.u_slice_1/rnd_mask[2], margin -11.3 ps (budget exceeded)

and under the crosstalk bound the flat hold at FF was +3.5 ps, below the
specification's margin of 5 ps, which the check did not yet judge. Whole
hold stayed positive (+8.9 ps flat at FF), but the top took the slices'
outputs into the final merge and the round controller earlier than the
slices' budgets allow.

Cause. The first tree put each column node at its fold point, half a
column pitch from its column, so each node drove 61 um of M6 and the
column's two pins. The taps saw edges of 60 ps after routing (30 ps in
the eight-slice top), and the placement estimate at the tree stage gave
132 ps. The top's register trees are aimed at the mean tap arrival plus
the slice's insertion delay, read from the slice's slow view at that edge
(182.5 ps at 132 ps, 169.3 ps at 34 ps). The top's registers thus came out
25 ps later than the slices' registers at SS (311.4 against 286.3 ps), and
the paths from slice outputs into the top's registers lost that much hold.

Fix (commit 81040a1). A buffer at each fold point now drives the second
half pitch to a column node at the column's centre, which drives the two
pins across the spine, as in the eight-slice top. The eight-slice tree is
built as before (same final DEF and GDS).

============================================ ================ ================
Figure (derivative)                          First tree       Fold buffers
============================================ ================ ================
Tap edge at the tree stage (estimate)        132.4 ps         30.2 ps
Tap arrival at SS, spread (clock checks)     122 ps, 0.7 ps   136 ps, 1.1 ps
Register mean at SS, slices / top            286.3 / 311.4 ps 293.0 / 297.8 ps
Skew across both levels at SS                50.9 ps          26.1 ps
Insertion delay at SS                        350.3 ps         331.0 ps
Flat setup at SS / hold at FF                +52.0 / +8.9 ps  +52.0 / +9.8 ps
``mrg_e_*`` minimum budget, FF               -1.2 ps          +7.5 ps
South outputs minimum budget, SS             -11.3 ps         +16.3 ps
Bound, top setup / hold                      +50.6 / +9.7 ps  +53.8 / +5.3 ps
Bound, flat setup / hold                     +35.6 / +3.5 ps  +35.6 / +6.1 ps
Hold buffers at the top                      2.7%             2.4%
============================================ ================ ================

The crosstalk check's summary now fails any level that the bound leaves
less than 10 ps of setup or 5 ps of hold, and ``make checks-bad`` shows it
failing on the result lines of the first tree (``tests/cases/coupling_thin``).
``make checks`` and ``make checks-bad`` then passed for both tops and the
slice on this layout. The derivative's top hold under the bound, +5.3 ps,
is now its thinnest margin.
