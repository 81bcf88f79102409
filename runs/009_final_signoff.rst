Run 9: sign-off of both levels
==============================

With the slice's mutation survivors caught and its pending row removed, both
levels were signed off whole at commit 87fe579, the slice first, since the
top's ``levels`` check reads the slice's verdict.

    SIGNOFF PASS afq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS phuket_afq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================= ============ ============
Figure                        afq_slice    phuket_afq
============================= ============ ============
Setup WNS, func, SS           +25.6 ps     +104.9 ps
Hold WNS, func, FF            +10.4 ps     +12.9 ps
Setup WNS, shift, SS          +844 ps      +383 ps
Clock latency, SS             160 ps       300 ps
Register skew                 12.2 ps      23.1 ps
IR drop                       0.33%        2.33%
Power (estimate)              19.9 mW      162.3 mW
Mutants, general / control    26/30, 17/20 28/30, 20/20
Lines / branches covered      99.6 / 99.5% 99.3 / 99.1%
Throughput, latency           850.3, 16    850.3, 16
Placed cells                  18,207       11,703
============================= ============ ============

The project's own checks passed on the same databases: flat timing across
both levels (+21.9 ps setup at SS, +11.1 ps hold at FF in mode func), skew
20.4 ps and insertion 327 ps at SS, H-tree taps within 1.7 ps, no SLVT cell,
hold buffers 3.5% and 1.4% of cell area, the top floorplan, scan shift through
all twelve chains and the four-state run after reset.

Power and drop rest on the macros' typical-only Liberty and are estimates.
Antenna rules were not judged, because the kit has none.
