Run 31: the 1 GHz top's repair margin and spacing, and the slice's sign-off
=============================================================================

Commit 204e609 gives the 1 GHz top the slice's two rules on its global
routes (run 30's plan): setup repaired to 30 ps beyond the need, and twice
the spacing on nets of 10 um or more on paths with under 60 ps of slack,
after release 1.1's rule for nets of 40 um or more. Only the top's route
stage and what follows it ran again; the slice is run 30's.

Repair on the global routes took the top from +13.1 to +50.1 ps at the
estimate, with 143 more cells sized to SLVT (344 to 487) and 6.2 um2 more
cell area. The late-net rule spaced six nets of 10 to 32 um. The routed top
reads +50.8 ps in the flow's own timing, against +17.6 ps in run 30.

======================================== ============== ==============
Figure                                   Run 30         Run 31
======================================== ============== ==============
Top setup at SS / hold at FF (flow)      +17.6 / +13.8  +50.8 / +12.6
Flat setup at SS / hold at FF            +17.6 / +9.7   +47.6 / +9.7
Top under the crosstalk bound            +4.2 / +13.0   +43.8 / +10.1
Flat under the crosstalk bound           +4.1 / +9.0    +39.5 / +9.0
Slice under the crosstalk bound          +39.5 / +7.0   unchanged
Row ends to final merge, flat            +41.2 ps       +116.8 ps
``mrg_e_*`` seen behind the slice        777 ps         692 ps (760)
Top SLVT cells                           344 (3.8%)     487 (5.4%)
======================================== ============== ==============

Figures in ps, setup then hold; flat timing is grounded, on the flow's own
parasitics, and the bound is on sign-off's extraction. The summary of
``make coupling-bound TOP_LEVEL=phuket_afq_1ghz``::

    level       corner mode   check   grounded     bound    step  failing
    afq_slice_1ghz slow   func   setup       54.8      39.5    15.3  0
    afq_slice_1ghz fast   func   hold         7.4       7.0     0.4  0
    phuket_afq_1ghz slow   func   setup       55.9      43.8    12.1  0
    phuket_afq_1ghz fast   func   hold        13.4      10.1     3.3  0
    flat        slow   func   setup       49.1      39.5     9.6  0
    flat        fast   func   hold         9.4       9.0     0.4  0
    coupling-bound: pass

The worst flat path under the bound is now the slice's own skid compare in
every slice (``u_slice_N/u_merge.u_skid.entry_round[0][4]`` to
``stored_min[6]``, +39.5 ps), and the top's worst is the lower skid's
(``u_final_merge.u_skid_lower.entry_round[2][5]`` to ``stored_min[7]``,
+43.8 ps).

The other project checks of the 1 GHz top (``make checks-1ghz``) pass on
this layout: clock skew across both levels 20.4 ps at SS, insertion
334.6 ps, the eight taps within 2.0 ps, SLVT 7.3% of the slice's cells and
5.4% of the top's, hold buffers 1.4% and 1.5% of cell area, the floorplan
with channels of 10.36 to 10.41 um and 39 spare groups, ``ID`` bits [7:4]
at revision 1, scan shift through all eight chains and the four-state run.
``make checks-1ghz-bad`` saw every planted fault.

The slice's whole sign-off, ``signoff run signoff/afq_slice_1ghz.toml
--record`` on 7 threads (about 1,250 s), passed::

    PASS  slack        36 of 36 items passed, 118 s
    PASS  clocks       10 of 10 items passed, 397 s
    figures: ... bench_issue_mdps=1000 bench_latency_cycles=16 synth_cells=14717 die_area_um2=8462.8
             core_area_um2=8062.4 cell_area_um2=2656.4 power_mw=21.163 period_ns=1 setup_slack_ns=0.06053
             hold_slack_ns=0.007487
    SIGNOFF PASS afq_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run without ``--record`` had failed only ``record``, since the
level had no row in ``runs/signoff.csv`` yet. The slice's hold is
+7.5 ps against +10.6 ps at 850 MHz: its input minima now come from flat
timing, and its hold buffers fell from 3.7% to 1.4% of cell area. The 1 GHz
top's whole sign-off ran in the clean run of all seven configurations
(run 33).
