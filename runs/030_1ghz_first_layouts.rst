Run 30: first layouts of the 1 GHz grade
=========================================

Commit 31efa71 builds the 1 GHz slice and top with the 850 MHz scripts:
``make views-slice GRADE=1ghz`` and ``make gds-top
TOP_LEVEL=phuket_afq_1ghz`` on 8 threads. The period is 1.000 ns with the
850 MHz uncertainty (35 ps setup, 8 ps hold), OCV derates of 5% (10% on the
SRAMs' typical view), scan flops, lockup latches and the clock gates in
place. SLVT cells are open to repair at both levels. The slice keeps the
850 MHz outline (2,033 sites by 136 rows), and its port budgets come from
run 28's flat timing, maxima and minima, in place of the flat 40 ps hold
allowance. Each level took under three minutes from synthesis to GDS.

Placement
---------

At placement, with ideal clocks and the placement estimate, the slice
reads +27.7 ps (+35.4 ps on a global route estimate) and the top -24.1 ps
(-33.5 ps). Placement repair gave the slice 1,763 SLVT cells (10.7%).

.. csv-table::
   :header: "Level", "Worst path at placement", "Slack"

   "``afq_slice_1ghz``", "``mrg_w_prio[2]`` (300 ps budget) to ``u_merge.mrg_e_prio[2]``, 607 ps in 22 stages", "+27.7 ps"
   "``phuket_afq_1ghz``", "``u_final_merge.u_skid_upper.entry_round[3][0]`` to ``stored_min[6]``, the skid's round compare", "-24.1 ps"

The SRAM paths of the placed slice (SS, macros derated by 10%):

.. csv-table::
   :header: "Path", "Stages", "Slack"

   "``u_fifo.ring_g[4]`` to ``u_fifo_mem3`` ``raddr_in[4]``", 17, "+168.2 ps"
   "``u_flow_mem0`` ``rdata_out[35]`` to ``u_flow.u3_charge[16]``", 17, "+49.4 ps"
   "Hold into ``u_fifo_mem0`` ``wdata_in[41]``", "", "+69.0 ps"

The read path starts with the macro's 239.8 ps clock to output (218 ps and
its derate), and its adder chain (four ``FAx1``) runs in LVT. Neither SRAM
path is among the worst, so they were left as they are.

Routed
------

After the tree, repair at both corners and routing, the flow's own timing
is +52.4 / +9.7 ps at the slice and +17.6 / +13.8 ps at the top (setup at
SS, hold at FF). SLVT ends at 7.3% of the slice's cells and 3.8% of the
top's. Flat timing across both levels (``make flat-timing``) passes at
+17.6 ps of setup and +9.7 ps of hold. The crosstalk bound
(``make coupling-bound``) fails the margin at the top and flat::

    level       corner mode   check   grounded     bound    step  failing
    afq_slice_1ghz slow   func   setup       54.8      39.5    15.3  0
    afq_slice_1ghz fast   func   hold         7.4       7.0     0.4  0
    phuket_afq_1ghz slow   func   setup       26.0       4.2    21.8  0
    phuket_afq_1ghz fast   func   hold        13.8      13.0     0.8  0
    flat        slow   func   setup       24.5       4.1    20.4  0
    flat        fast   func   hold         9.4       9.0     0.4  0
    coupling-bound: fail margin: phuket_afq_1ghz slow func setup 4.2 ps under the bound, below the margin of 10 ps

Every top endpoint under 20 ps in the bound is a ``stored_min`` bit of the
final merge's two skids, from ``entry_round[2]``: the top's own copy of the
25-stage compare, 22 ps of it lost to coupling. The merge hops between
slices keep +204 ps under the bound and the row ends into the final merge
+27.6 ps. The slice's worst path under the bound is its own skid compare
(``u_merge.u_skid.entry_round[0][4]`` to ``stored_min[6]``, +39.5 ps), the
path that bound flat timing at 850 MHz.

The merge outputs' budget did not hold in flat timing: the top took 777 ps
behind ``u_slice_3/mrg_e_round[0]``, against the 760 ps that the slice's
constraints leave it (the slice met its side).

Plan
----

The miss is in the top's own logic, so the slice stays as it is. The top's
repair on the global routes aimed at zero slack, while the slice's aims 30
ps beyond the need for the coupling that the estimate does not see, and the
top spaced only its nets of 40 um or more. The next run gives the 1 GHz top
both of the slice's rules: repair to 30 ps beyond the need, and twice the
spacing on nets of 10 um or more on paths with under 60 ps of slack (run
31). The 850 MHz tops keep their settings.
