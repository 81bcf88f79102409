Run 35: first layouts with spare flops, and ECO 2
=================================================

Commits 84f7e9d to c293cdf put a scan flop (``SDFHx1``) in every spare
group of every level, keep the nets that a change at the register port can
need on M2 to M5, and add ECO 2. Every layout of both grades was built in
the working build on 8 threads, the revised tops included, and the
project's checks ran on the eight-slice top and the derivative (the other
tops' checks were cut short to start the whole sign-off). The RTL and the
testbench are unchanged.

What moved
----------

The groups now go in after the first global placement and before the scan
stitch, so each flop is stitched by location and balanced by the tree
builder like any other sink. Against release 1.4 (run 33's build):

=============================== ===================== ===================== =====================
Figure                          ``afq_slice``         ``phuket_afq``        ``phuket_afq6``
=============================== ===================== ===================== =====================
Spare flops                     22                    39                    24
Finished cells                  18,638 → 18,558       8,657 → 8,808         7,967 → 7,924
Placed cells (floorplan check)  17,180 → 17,232       8,657 → 8,808         7,967 → 7,924
Utilization of the slice core   53.3% placed, 54.5%
                                routed (unchanged)
Scan flops on the chains        3,517 → 3,539         chain tails 189-191   chain tails 183-186
                                (884 or 885 a chain)  → 194-195             → 187-188
Tree sinks on ``clk``           3,533 → 3,555         1,526 → 1,565         1,484 → 1,508
Skew, SS                        both levels, at top   21.1 → 23.6 ps        19.9 → 22.7 ps
Insertion, SS                   both levels, at top   342.4 → 328.9 ps      319.4 → 304.3 ps
Tap spread, SS                  at top                2.5 → 2.6 ps          1.5 → 1.7 ps
Hold buffers, share of area     3.7% → 3.5%           1.8% → 2.1%           2.5% → 1.7%
=============================== ===================== ===================== =====================

The 1 GHz slice went from 1.4% to 1.3% of hold buffers and from 3,533 to
3,555 sinks, the 1 GHz top from 1.5% to 1.8% and from 1,526 to 1,565 sinks.
The slice's cell count fell by 80 although it gained 22 flops: the groups
now stand before timing-driven placement and repair, which left 53 fewer
hold buffers. The slice's spare check found every flop with D on its tie
net, its clock and scan enable traced to ``clk`` and ``scan_en``, its scan
input driven and nothing on it dont_touch (``spare_flops``), and its share
of cells rose from 1.02% to 1.15%.

Groups were stepped east past a tap when one stood in the way. With the
flop the groups are 2.3 um wider, more of them met a tap, and the slice's
grid check failed (0 full lines, 22 groups off the grid). A group now steps
east or west, whichever is the shorter move, and the grid check passed (2
full lines).

The equivalence run of the placed slice with the RTL passed. The layout has
3,555 register outputs against the RTL's 3,529 (the 22 spare flops and the
4 lockup latches), and the check leaves registers unpaired, so the spare
flops, which reach no compared output, need no entry.

Timing and the crosstalk bound
------------------------------

The layout's own timing of the finished databases (setup at SS, hold at
FF, with the router's extraction), against run 33's build:

======================= ===================== =====================
Level                   Setup, SS             Hold, FF
======================= ===================== =====================
``afq_slice``           +37.1 → +36.1 ps      +11.3 → +10.1 ps
``afq_slice_1ghz``      +51.1 → +32.6 ps      +7.5 → +10.9 ps
``phuket_afq``          +68.0 → +80.0 ps      +11.7 → +12.5 ps
``phuket_afq6``         +73.2 → +48.5 ps      +12.5 → +14.6 ps
``phuket_afq_1ghz``     +58.7 → +60.7 ps      +12.6 → +11.1 ps
======================= ===================== =====================

The 1 GHz slice lost 18.5 ps of setup in the router's own figure. Sign-off's
timing of every level is in run 36.

Flat timing of the eight-slice block passed (+58.3 ps setup at SS, +10.1 ps
hold at FF). The crosstalk bound passed at 850 MHz and missed its hold
margin at the 1 GHz top:

======================= ================== ================== ==================
Bound (setup / hold)    Slice              Top                Flat
======================= ================== ================== ==================
Eight-slice, 850 MHz    +35.6 / +9.0 ps    +67.1 / +6.0 ps    +43.1 / +6.0 ps
Derivative, 850 MHz     +35.6 / +9.0 ps    +21.0 / +7.4 ps    +21.0 / +5.5 ps
1 GHz                   +33.8 / +5.1 ps    +51.3 / +2.8 ps    +37.6 ps setup
Release 1.4 (run 33)    +39.5 / +7.0 ps    +43.8 / +10.1 ps   +39.5 / +9.0 ps
(1 GHz)
======================= ================== ================== ==================

::

    2.80 u_reg_port.addr_q[11]$_DFFE_PP_/D reg_addr[11]
    6.47 u_reg_port.addr_q[9]$_DFFE_PP_/D reg_addr[9]
    6.65 u_reg_port.addr_q[8]$_DFFE_PP_/D reg_addr[8]

The 1 GHz top's worst hold endpoints with the couplings left out are the
register port's address register, from the ``reg_*`` inputs: 11.4 ps
grounded, 2.8 ps without coupling. At the derivative the same endpoint is
the flat worst (5.5 ps), and at the eight-slice top the scan hop into
``u_reg_port.csr_req`` (6.0 ps). The repair aims at 10 ps of hold with the
couplings taken as ground capacitance, and these nets lost up to 9 ps. The
layout's constraints of both grades now give every register of the port a
hold uncertainty of 16 ps, 8 ps beyond the other paths' (commit 6a5b62c),
as the slice does for its SRAMs' inputs. Run 36 rebuilt every top with it.

Register port nets and ECO 2
----------------------------

The route logs count the nets kept on M2 to M5: 321 at the eight-slice and
1 GHz tops, 287 at the derivative (217 in release 1.4). Among them are
the nets found by their function over the port's address, state and write
registers and the three reset registers, for example at the eight-slice
top ``read_reset _04268_``, ``status_address _04281_`` and the reset's
branch at the port.

ECO 2's script ran on the eight-slice top's revision 1 at the first try. It
took ``spare_19``'s flop, NAND2, NOR2 and XOR2 and ``spare_38``'s AO21,
XOR2, NAND2 and OA21, 1.4 and 3.3 um from the state register. Twenty nets
changed their pins against revision 1 and were rerouted, none with wire on
M6 or above, and sign-off's ``frozen`` check against the revision 0 base
passed (10 of 10 items) with 25 nets rerouted, under the ceiling of 28
(``equiv`` and ``structure`` passed too). Its new paths keep +101.6 ps
(flag into ``reg_rdata[4]``) and +71.0 ps (into the flag) of hold, so no
spare buffer was needed as a delay.

ECO 2's testbench patch passed on the ECO 2 copy (12 of 12 runs, 30 of 30
and 20 of 20 mutants) and fails on revision 1 (``reset``, ``registers`` and
both ``random`` runs, for example ``ID with metal revision 2: register 000
reads 41465118, expected 41465128`` and ``drop counted at edge 1535, STATUS
acknowledged at edge 1535: reads 00000007 then 00000007, expected 7 then
17``) and on the base (every run but ``workload`` and ``latency``, mostly on
the held ``QUANTUM`` write). A second draw of mutants (seed 2) left 5
survivors, none in the flag's logic. Seven mutants of the flag written by
hand (clear over set, writes or any read clearing it, clearing while idle,
kept descriptors setting it, a clear one edge late, no reset) were all
caught.

Faults found on the way
-----------------------

* The first whole sign-off stopped at once: the sign-off command takes
  ``--release`` and ``--record`` only in runs of their own, and the revised
  tops' build targets were misnamed (``eco1-synth``). Commit 90ed4ce names
  them, and the whole sign-off records first; the release bars follow in a
  run of their own.
* The router takes no ``all_fanout`` in the layout's constraints, so the
  port's registers are named there by pattern.

Not run here: the checks of the revised tops and the 1 GHz levels, which
run 36 ran on the rebuilt layouts.
