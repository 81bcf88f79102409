Integration notes
=================

Phuket-AFQ is handed over as one hard block, ``phuket_afq``, with its eight
slices (``afq_slice``) already placed and routed inside it, at 850 MHz or,
as ``phuket_afq_1ghz``, at 1 GHz (section 1 GHz speed grade). The chip
places one instance per 400G port. This document gives what a chip team needs to
place, feed, clock, time and test it. The ports, registers and their
behaviour are specified in the interface document. Figures name the run
that made them, as numbered in the run table (``runs/README.rst``).

Views
-----

``make handoff`` rebuilds whatever stage of any level is out of date and
gathers the views in ``build/handoff/phuket_afq/``,
``build/handoff/afq_slice/`` and, for the six-slice derivative (see the
last section but one), ``build/handoff/phuket_afq6/``, with a checksum list.
The views of release 1.2 come from run 23 (commit 90bedaf), whose layouts
of the eight-slice block and the slice are those of release 1.1.

=================================== ========================================================
View                                Use
=================================== ========================================================
``phuket_afq.gds``                  Layout for the chip's GDS merge, with the slices' GDS
                                    merged in. The SRAM macros are empty cells.
``phuket_afq.lef``                  Abstract for the chip's floorplan and router: size,
                                    signal pins, M9 supply pins, M1 to M9 closed
``phuket_afq_slow.lib``             Timing model at SS (0.63 V), for setup
``phuket_afq_typical.lib``          Timing model at TT (0.7 V), for power and clock slew
``phuket_afq_fast.lib``             Timing model at FF, for hold
``phuket_afq.v``                    Routed netlist, slices as instances of ``afq_slice``
``phuket_afq_slow.spef``            Extracted parasitics of the top level at SS
``phuket_afq_fast.spef``            The same extraction for FF (ASAP7 has one set of
                                    extraction rules)
``phuket_afq.func.sdc``             Constraints of mode ``func`` as built, with the port
                                    budgets resolved against the tree
``phuket_afq.shift.sdc``            Constraints of mode ``shift`` as built
``afq_slice.*``                     The same views of the slice, for flat timing and
                                    for looking inside the block
=================================== ========================================================

Each Liberty view was written in a session of its own with only its corner
loaded, from constraints without ``set_driving_cell``. With several corners
loaded, the fast view would get the slow clock-to-output and hide hold misses
at the chip level. The slice's views also carry ``scan_en``'s setup and hold
checks, which the top's mode ``shift`` times.

The SRAM macros (``fakeregfile_128x64``) have a typical Liberty view only, no
layout and no power model. Sign-off derates them by 10% at every corner and
takes each at 2 mW. Every figure that rests on them is an estimate: the
timing of paths through a macro at SS and FF, the power (160.7 mW in all
at TT, 96 mW of it the 48 macros), and the static drop.

Placement and pins
------------------

The block is 499.608 x 200.070 um (2.5:1) and must be placed unmirrored
(R0), or the pin sides below no longer hold. The slices stand in two rows of
four, the lower row mirrored, with the top's own logic in a 38.6 um spine
between them. Descriptors flow from west to east.

===== ================================================ ===== ==========================
Edge  Pins                                             Layer Position (um)
===== ================================================ ===== ==========================
North ``clk``                                          M7    x = 249.81, the centre
West  ``enq_valid``, ``enq_desc[63:0]``, ``enq_ready``  M4    y = 82.7 to 98.2
West  ``rst_n``, ``scan_en``                           M4    y = 98.4 and 98.7
West  ``reg_wdata``, ``reg_addr``, ``reg_req``,         M4    y = 98.9 to 117.4
      ``reg_write``, ``reg_rdata``, ``reg_ack``
West  ``scan_in[7:0]``                                 M4    y = 81.8 to 118.4
East  ``deq_desc[63:0]``, ``deq_valid``, ``deq_ready``  M4    y = 83.8 to 116.4
East  ``scan_out[7:0]``                                M4    y = 81.8 to 118.4
===== ================================================ ===== ==========================

All signal pins but the clock sit at the height of the spine. Signals use M1
to M7 inside the block, and M8 and M9 carry its supply mesh. The abstract
closes M1 to M9 over the whole block, so the chip routes around it and joins
its supplies on the M9 straps from above.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``. M9 is laid out in
20 columns, each of seven 2 um straps at a 3.2 um pitch (21.2 um wide), with
VDD and VSS columns alternating every 25 um from x = 12.3 um. M8 carries 2 um
straps at a 6.4 um pitch, the nets alternating strap by strap, and joins M9
and the M7 straps below. Neither layer carries signals, so each net takes
about 28% of M9 and 31% of M8. No strap is wider than 2 um, the widest the
rule deck allows on these layers.

Sign-off feeds the block under a checkerboard bump array that a flip-chip
package can give:

* 16 um pads, each centred on a column of its own net, 6.4 um clear of the
  neighbouring column of the other net;
* rows 25 um apart from y = 12.5 um, VDD and VSS rows alternating, with
  VDD pads on the VDD columns of VDD rows and VSS pads likewise;
* so each rail's pads are 50 um apart in x and in y, 40 pads a rail.

At the block's 160.7 mW and 0.7 V, each rail carries about 230 mA, or
5.7 mA a pad. Each pad feeds all seven straps of its column over
16 um. ``scripts/bump_sources.py`` derives the pads from the routed mesh,
checks that every pad touches its own net alone and that each rail's pads
are 50 um apart, and writes them into the sign-off configuration as feed
points 2 um apart along each strap.

The chip must feed the block at least this densely: a pad of each rail on
every column of its net, at most 50 um apart along it. The 3% static drop
budget of the requirements is shared between the levels:

=============== ============ =========================== ============================
Level           Share        Drop (run 19)               Worst point
=============== ============ =========================== ============================
``afq_slice``   0.5%         0.28% (VDD), 0.27% (VSS)    flow-state memory
``phuket_afq``  2.5%         1.45% (VSS), 1.25% (VDD)    middle of the inner slices
Both            3%           1.74%
=============== ============ =========================== ============================

The top's worst points lie at the middle of the inner slices of both rows,
where the slices' own M6 pin straps carry their current to the top's M7
straps. The first grid (1.6 um straps at a 21.6 um pitch on M8 and M9)
needed a pad on every strap pair, 21.6 um apart, to reach 2.33% (run 9).

Clock
-----

``clk`` enters at the middle of the north edge and drives an H-tree on M7
and M6 to the eight slices' clock pins, then each slice's own tree. The taps
at the slice pins arrive within 2.2 ps of each other at SS. From the
``clk`` pin to the registers of both levels the insertion delay is about
354 ps at SS and 210 ps at FF, with a skew of 26.2 ps at SS (run
19, ``make checks``). The timing models carry this latency, so the chip's
clock tree should treat ``clk`` as a sink with it and balance to the models'
clock pin.

Reset
-----

``rst_n`` is asynchronous and passes a two-flop synchronizer at the west end
of the spine. The pulse it needs, the edges at which the ports and the logic
behind them enter and leave reset, and the transfers that complete around
them are given in the interface document, section Reset. The testbench fails
any run in which ``enq_ready`` rises sooner than 128 edges or later than 200
edges after the reset is released.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's
registers, so the chip's clock must reach ``clk`` with the latency of the
models. Inputs are taken as driven by ``BUFx4_ASAP7_75t_R`` and outputs as
loaded with 4 fF; a stronger load needs a buffer outside the block.

=========================== ===== ========= ========= ===========================================
Ports                       Mode  Input     Output    Notes
=========================== ===== ========= ========= ===========================================
``enq_*``                   both  530 ps    530 ps    West, queue manager. Minimum 0 ps
``deq_*``                   both  470 ps    470 ps    East, transmit engine. Minimum 0 ps
``reg_*``                   both  600 ps    600 ps    West, register port. Minimum 0 ps
``scan_in``, ``scan_out``   func  500 ps    300 ps    Unused in func; ``scan_out`` leaves a latch
``scan_in``, ``scan_out``   shift 4 ns      4 ns      Shift at 100 MHz
``scan_en``                 shift 4 ns                From a register of the chip's scan
                                                      controller; held at 0 in func
``rst_n``                   func  600 ps              Asynchronous, bounded wire delay only
=========================== ===== ========= ========= ===========================================

Slice port budgets
------------------

Each slice is timed alone against the budgets below, counted from the mean
clock arrival at its own registers. They came from flat timing across both
levels, and flat timing of run 19 shows the margins in the last columns:
the largest delay seen outside the slice against a maximum budget at SS, and
the earliest arrival against a minimum budget at FF.

================== ===== ====== ==== ======= ======= ==== ======= ======
Ports              Mode  Dir    Max  Seen SS Margin  Min  Seen FF Margin
================== ===== ====== ==== ======= ======= ==== ======= ======
``enq_w_*``        func  input  500  324.1   +175.9  -15  48.1    +63.1
``mrg_w_*`` (data) func  input  300  180.3   +119.7  -15  34.4    +49.4
``mrg_w_ready``    func  output 700  280.9   +419.1  -10  84.9    +94.9
``enq_e_*``        func  output 700  462.7   +237.3  -10  67.6    +77.6
``mrg_e_*`` (data) func  output 930  915.9   +14.1   -10  5.1     +15.1
``mrg_e_ready``    func  input  500  285.5   +214.5  -15  46.1    +61.1
South inputs       func  input  700  567.3   +132.7  0    30.7    +30.7
South outputs      func  output 800  567.4   +232.6  -20  -0.3    +19.7
``scan_in``        shift input  5500 5138.5  +361.5  -20  -0.4    +19.6
``scan_out``       shift output 4600 278.7   +4321.3 -100 -18.5   +81.5
``scan_en``        shift input  5000 4283.7  +716.3  0    69.8    +69.8
================== ===== ====== ==== ======= ======= ==== ======= ======

An output budget is what the slice leaves the outside of the period less
the uncertainty. A merge hop thus leaves the sender 1,176 - 35 - 930 =
211 ps to drive ``mrg_e_*``, and the receiver takes ``mrg_w_*`` at 300 ps, so
the 10 um channel has 89 ps. The enqueue and merge-ready hops (700 ps out,
500 ps in) leave it 59 ps, and the scan hop in mode ``shift`` (4,600 ps out,
5,500 ps in) 135 ps, against the 50 ps that a channel needs (specification,
section Slice port budgets). For hold, outputs to a neighbour hold 10 ps
past the clock and inputs from one are held from 15 ps before it, which
leaves 25 ps for the taps' skew. Three budgets moved in release 1.1, each
from flat timing once the top's long nets were spaced and sharpened
(run 18):

* ``mrg_e_*``'s maximum rose from 900 to 930 ps, since the final merge's
  compare behind the row ends took 906 ps.
* The south outputs must now hold 20 ps past the clock (minimum -20 ps),
  since the spine registers took them up to 5.9 ps after it.
* ``scan_in``'s minimum fell from 0 to -20 ps in mode ``shift``. A row head
  takes ``scan_in`` from the block's port with no lockup latch between, and
  flat timing saw it up to 1.3 ps before the clock, against 0 ps.

The ``mrg_e_*`` maximum (+14.1 ps) is the thinnest margin. The south edge's budgets cover the spine's wires to the
farthest slices. In mode ``shift`` a chain leaves each slice through a
lockup latch, so ``scan_in`` arrives after the neighbour's falling edge,
about 5.1 ns into the cycle.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, through each row's
four slices and the top's own flops:

===== ============= ============ =============================
Chain Scan flops    Inverts      Row
===== ============= ============ =============================
0     3,705         yes          Upper (slices 0 to 3)
1     3,706         no           Upper
2     3,705         yes          Upper
3     3,711         yes          Upper
4     3,705         yes          Lower (slices 4 to 7)
5     3,706         no           Lower
6     3,706         no           Lower
7     3,710         no           Lower
===== ============= ============ =============================

Each chain ends in a lockup latch, so ``scan_out`` changes on the falling
edge. A chain that inverts gives out the complement of what it took in,
since the scan flop has only an inverted output. Shift at up to 100 MHz with
``scan_en`` high. ``scan_en`` is also the clock gates' test enable, so it
opens every gated clock while high, and it must be 0 in functional mode.
Sign-off times it in mode ``shift`` with a 4 ns input budget, and the slices
take it at 5 ns. Capture at the functional clock with ``scan_en`` switching
at 850 MHz or 1 GHz is timed only by the layout's own constraints, not at
sign-off.

Flat timing
-----------

The timing models time the block as the chip sees it, but they leave out
the paths inside the slices. ``make flat-timing`` reads the top's netlist
with every slice's netlist, each with its own SPEF, at SS and FF in both
modes, and reports the whole design's slack, the paths between slices and
through the spine, and the slice port budgets above. ``make clock-checks``
reports skew, insertion delay and the H-tree's tap spread across both
levels. Hold at the slice boundaries is the main exposure.

After a change of the chip's clock at ``clk`` (a source latency, a slower
transition or more uncertainty), add it to the top's constraints of each
mode below the clock definition, for example
``set_clock_transition 40 [get_clocks clk]``, and run ``make flat-timing``
and ``make clock-checks``. A uniform latency moves every register and every
port budget together and changes no slack inside the block. A change of the
block itself needs ``make signoff``, which rebuilds both levels and runs
these checks after sign-off.

Crosstalk
---------

Every timing view and sign-off figure grounds each coupling capacitance,
as if every neighbour were quiet. ``make coupling-bound`` bounds the delay
that switching neighbours add, with the couplings of sign-off's own
extraction counted twice for setup at SS and not at all for hold at FF (the
specification's timing section derives the factors and the margin of 10 ps
of setup and 5 ps of hold that the bound must leave). It runs with ``make
checks`` after every sign-off and fails on negative slack. Release 1.1 under
the bound (run 19):

=============== ===================== =====================
Level           Setup at SS           Hold at FF
=============== ===================== =====================
``afq_slice``   +30.1 ps (+47.0)      +6.6 ps (+10.1)
``phuket_afq``  +28.8 ps (+55.5)      +10.6 ps (+10.7)
Flat            +28.8 ps (+55.5)      +8.0 ps (+10.1)
=============== ===================== =====================

The grounded figures of the same check are in parentheses. The top gives
every signal net that spans 40 um or more twice the spacing, which halved
its share of coupling to 23% of the wire capacitance, and the slice's
repair keeps 30 ps of setup in hand for its long paths. The chip's own
crosstalk analysis should take the block's views with these margins in
mind: the views ground the couplings inside the block, and the nets at its
ports see whatever the chip routes beside them.

Glitch noise is not analysed by any tool here. What stands against it at
the top:

* Edges. Every slice input but ``clk`` is limited to 118 ps at SS in the
  slice's views, the router's own threshold for nets among hardened blocks,
  so the top's design repair sharpens those nets and sign-off's electrical
  check holds them. The slowest is 103.4 ps grounded and 104.5 ps under
  the bound (run 18), against 189 ps and 111 inputs over the threshold in
  release 1.0.
* Spacing. The spine's buses and the nets to the row heads and from the row
  ends run at twice the spacing, so a victim's largest couplings are about
  halved.
* Timing windows. The spine's nets run between registers at both ends,
  and under the bound their latest edges still come 218 ps or more before
  the capturing edge at SS (run 18). A glitch that those neighbours throw
  has at least that long to die away before it can be captured.

Six-slice derivative
--------------------

``phuket_afq6`` is the same block at six slices (1,536 flows), handed over
as a hard block of its own. ``make handoff`` gathers its views in
``build/handoff/phuket_afq6/`` under the same names with ``phuket_afq6`` in
place of ``phuket_afq``. Its ports, port budgets, modes, reset and scan are
those of the eight-slice block above, and the slice inside is the same
``afq_slice`` with the same views. Only the differences are given here.

The block is 377.298 x 190.620 um (71,920 um2, 1.98:1) and must be placed
unmirrored (R0). Two rows of three slices stand around a 29.16 um spine.
Inside the block every instance name begins with ``u_afq.``, the instance
of the eight-slice design in the derivative's top module.

===== ================================================ ===== ==========================
Edge  Pins                                             Layer Position (um)
===== ================================================ ===== ==========================
North ``clk``                                          M7    x = 188.62, the centre
West  ``enq_valid``, ``enq_desc[63:0]``, ``enq_ready``  M4    y = 82.5 to 93.9
West  ``rst_n``, ``scan_en``                           M4    y = 94.1 and 94.3
West  ``reg_wdata``, ``reg_addr``, ``reg_req``,         M4    y = 94.5 to 108.2
      ``reg_write``, ``reg_rdata``, ``reg_ack``
West  ``scan_in[7:0]``                                 M4    y = 81.8 to 108.9
East  ``deq_desc[63:0]``, ``deq_valid``, ``deq_ready``  M4    y = 83.2 to 107.4
East  ``scan_out[7:0]``                                M4    y = 81.8 to 108.9
===== ================================================ ===== ==========================

The M9 mesh has 14 columns, seven a net, alternating every 25 um from
x = 26.1 um, with M8 as in the eight-slice block. The bump array is the
same checkerboard of 16 um pads, each net's pads 50 um apart, in six rows
from y = 32.8 um: 21 VDD and 21 VSS pads. The chip must feed the
derivative at least this densely. At its 121.2 mW the top's static drop is
1.53% on VDD (at ``u_afq.u_slice_2``) and 1.45% on VSS (at
``u_afq.u_slice_5``), so with the slice's 0.28% the two levels drop 1.81%
of the 3% budget (run 23).

``clk`` drives a tree of three equal branches, one per column of two
slices, whose six taps arrive within 1.1 ps of each other at SS. The
trunk from the ``clk`` pin to the spine centre runs on M7 across the middle
of ``u_afq.u_slice_1``, which routes nothing above M6. Neither level's
extraction sees both the trunk and the slice's wires beneath it. The
slice's routed DEF has 306 M6 wires under the trunk's 75.6 um across the
slice. By the extraction rules' capacitance of an M7 wire over a full M6
plane (0.048 fF/um), the trunk takes at most 3.6 fF from the slice (all of
M6 filled) and about 0.9 fF for its 26% of M6, against the trunk's own
11.2 fF in sign-off's extraction (run 21), and each of the slice's wires beneath takes about 0.003 fF from
the clock. The first adds up to a few ps to every tap alike, within the
insertion figures below; the second is far below any of the slice's nets'
own load. The estimate leaves out the M5 and M7 wires beside the crossings
and any shielding by the slice's M6 supply straps. From the ``clk`` pin to
the registers of both levels the insertion delay is 331 ps at SS and
194 ps at FF, with a skew of 26.1 ps at SS (run 22, ``make checks``).

Under the crosstalk bound the derivative keeps +53.8 ps of setup and
+5.3 ps of hold at its top level and +35.6 ps and +6.1 ps flat, against the
margins of 10 ps and 5 ps (run 22).

The port budgets and the slices' budgets are those of the eight-slice
block. Flat timing of the derivative (run 22) shows these margins, with
the same meaning as in the table of the eight-slice block:

================== ===== ====== ==== ======= ======= ==== ======= ======
Ports              Mode  Dir    Max  Seen SS Margin  Min  Seen FF Margin
================== ===== ====== ==== ======= ======= ==== ======= ======
``enq_w_*``        func  input  500  322.2   +177.8  0    44.0    +44.0
``mrg_w_*`` (data) func  input  300  178.4   +121.6  0    33.9    +33.9
``mrg_w_ready``    func  output 650  282.3   +367.7  0    86.1    +86.1
``enq_e_*``        func  output 650  461.1   +188.9  0    66.0    +66.0
``mrg_e_*`` (data) func  output 930  874.1   +55.9   0    7.5     +7.5
``mrg_e_ready``    func  input  500  285.6   +214.4  0    36.9    +36.9
South inputs       func  input  700  518.4   +181.6  0    28.8    +28.8
South outputs      func  output 800  366.1   +433.9  -20  0.0     +20.0
``scan_in``        shift input  5500 5137.3  +362.7  -20  1.7     +21.7
``scan_out``       shift output 4000 277.3   +3722.7 -100 -7.5    +92.5
``scan_en``        shift input  5000 4310.9  +689.1  0    56.4    +56.4
================== ===== ====== ==== ======= ======= ==== ======= ======

No budget of the slice needed to change for the derivative. Its thinnest
margin is the minimum of ``mrg_e_*`` at FF (+7.5 ps), against +5.1 ps in
the eight-slice block.


Metal revisions
---------------

The eight-slice block is handed over at revision 2 and the derivative at
revision 1. ECO 1, made in the metal layers of the signed-off base on both
tops, acknowledges a ``QUANTUM`` write at once, and ECO 2, made on top of it
on the eight-slice block alone, adds the drop flag in ``STATUS[4]`` (see the
specification, sections ECO 1 and ECO 2). Software reads the revision in
``ID`` bits [7:4]: ``0x4146_5128`` for the eight-slice block at revision 2,
``0x4146_5118`` at revision 1 and ``0x4146_5116`` for the derivative,
against ``...5108`` and ``...5106`` at revision 0. A driver that sets Q
should poll ``STATUS`` until bit 3 is 0 when it must know that the new Q
applies, since revision 1 acknowledges the write before the change is done.
A driver that needs to know only whether anything was dropped can test
``STATUS[4]`` on revision 2 instead of keeping the last ``DROPPED`` value,
and should read ``ID`` first, since earlier revisions read the bit as 0.

``make handoff`` gathers each revised top's views in
``build/handoff/phuket_afq_eco1/``, ``build/handoff/phuket_afq_eco2/`` and
``build/handoff/phuket_afq6_eco1/``, beside the base's. The files carry the
revised name, but the cell inside them is still ``phuket_afq`` or
``phuket_afq6``, so they take the base's place in the chip's netlist and
floorplan. The outline, pins, obstructions and supply pins are the base's,
and so are every cell and its place: only the wires and vias below M6 of
the changed nets differ (nine at revision 1, and at most 28 at revision 2
against the base), and with them the GDS, the netlist, the parasitics and
the timing views.

A later metal change is made the same way. Its RTL and testbench changes go
in ``eco/ecoN/`` as patches applied after the earlier revisions', and a
script on the routed database of the last revision takes spare cells from
the groups near the logic it changes, rewires them, and routes only the
changed nets below M6 with the others fixed. Each group holds a tie-low,
seven logic cells and a scan flop, so a change may add a register bit per
group. The router routes a changed net again whole, so a net with wire on
M6 or above cannot take part: the base keeps on M2 to M5 the register port's
next-state nets, its read decode and reset branch, the revision's nets, the
ingress's drop count enable and the spare groups' nets, and the script
stops on any other. Every point of a top's spine and end margins has a
group within 20 um, and every point of a slice's rows one within 12 um (see
the specification, section Spare cells and metal revision). A change inside
the slice needs a new slice view and a new GDS merge at both tops, and so a
revision of all three levels, and of the 1 GHz slice and top where that
grade takes the change. The derivative and the 1 GHz grade do not take
ECO 2 in this release.

1 GHz speed grade
-----------------

``phuket_afq_1ghz`` is the eight-slice block at revision 1 clocked at
1 GHz, for a chip whose egress logic runs on a 1 GHz core clock (see the
specification, section 1 GHz speed grade). It is built from the revised
sources, not by a metal change, over eight copies of the 1 GHz slice
``afq_slice_1ghz``. Its outline, pin places, supply mesh, bump array,
ports, port budgets, modes, reset and scan are those of the eight-slice
block above.

The 1 GHz levels have views of their own:

===================== ============================ ==================================
Level                 Build folder                 Hand-off folder
===================== ============================ ==================================
``afq_slice_1ghz``    ``build/afq_slice_1ghz/``    ``build/handoff/afq_slice_1ghz/``
``phuket_afq_1ghz``   ``build/phuket_afq_1ghz/``   ``build/handoff/phuket_afq_1ghz/``
===================== ============================ ==================================

``make handoff`` gathers both folders beside those of the 850 MHz levels.
The 1 GHz slice's files carry the same names as the 850 MHz slice's
(``afq_slice.gds``, ``afq_slice_slow.lib`` and so on), and only their
folder tells them apart. The top's files carry the grade's name, but the
cell inside them is ``phuket_afq``, as in the 850 MHz grade. A 1 GHz top
must never be built or timed with the 850 MHz slice's Liberty views, and an
850 MHz top never with the 1 GHz slice's. In the 1 GHz top's sign-off
configuration the slice macro takes its views from
``build/afq_slice_1ghz/`` and names the 1 GHz slice's sign-off report
(``build/signoff/afq_slice_1ghz``).

At both grades sign-off adds 2 mW to each SRAM's own Liberty power, as the
specification states, in the power figure and in the static drop that
follows from it. The Liberty part scales with the workload's clock, and the
2 mW does not.

What was not checked
--------------------

* Antennas: the ASAP7 kit has no antenna rules, so sign-off's antenna check
  has nothing to judge.
* Devices: ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device, and the slices are traced to their
  pins at the top.
* The SRAM macros: typical-only Liberty, no layout (empty GDS cells), no
  power or supply pins of their own in the analysis, so their timing at SS
  and FF, their power and the drop are estimates.
* Crosstalk: sign-off times with grounded couplings. The delay that it adds
  is bounded by ``make coupling-bound`` (see Crosstalk), and glitch noise is
  not analysed at all.
* Current density: sign-off writes the currents of every supply segment but
  does not judge them, and ASAP7's LEF gives no limit.
* One set of extraction rules serves the slow and the fast corner.
