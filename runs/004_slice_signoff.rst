Run 4: first slice sign-off
===========================

The routed slice (commit 67412b6 with the first outline) went through the
whole sign-off. 26 of 28 checks passed. The two that failed were ``mutants``
(63%, 19 of 30 caught, against 85%) and ``record`` (no row yet in
``runs/signoff.csv``). Every timing, layout and deck check passed.

=========================== =================
Figure                      Value
=========================== =================
Setup WNS, SS / TT / FF     +31.6 / +162 / +200 ps
Hold WNS, FF / SS           +12.3 / +34.8 ps
Shift setup, SS             +853 ps
Clock insertion, SS / FF    161 / 96 ps
Register skew               6.6 ps
IR drop                     0.25% (limit 0.5%)
Power                       19.6 mW, 13.9 mW of it in the macros (estimate)
Utilization                 57.7%
=========================== =================

The utilization was above the 54% target, because the clock tree, hold
buffers and repair added 10% to the cell area after the core was sized. The
floorplan now allows for that growth, and the rebuilt slice is 111.78 x
75.60 um at 54.1%. Power and every figure that rests on the macros are
estimates, because the macro has a typical-only Liberty.
