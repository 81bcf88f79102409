Phuket-AFQ specification
========================

Phuket-AFQ is the approximate fair-queuing transmit scheduler of one 400G
egress port. It takes one 64-bit transmit descriptor a cycle on its west edge,
computes the finish round of the descriptor's flow, files the descriptor in one
of 16 calendar FIFOs of the flow's slice, and issues descriptors in round order
on its east edge at one a cycle. It runs at 850 MHz in ASAP7 and is built as
eight identical hardened slices (``afq_slice``) and a top level
(``phuket_afq``), with 48 SRAM macros in all. A 1 GHz grade of the same
block is built as levels of its own (section 1 GHz speed grade). What is seen at the ports and
registers is given in the interface document. This document describes how the
design meets it.

Function
--------

Each flow keeps a 32-bit count of the normalized bytes it has sent. A
descriptor of length L on a flow with reciprocal weight W (8.8 fixed point)
adds (L x W) >> 8 to the count. Rounds are 2^Q normalized bytes long, where Q
(6 to 24) is the ``QUANTUM`` register. The block keeps one global round G, and
the round base is B = R x 2^Q, modulo 2^32, where R counts rounds without
wrapping. G is the low 16 bits of R. Each slice's flow-state pipeline counts the
wraps of G itself, because B taken from the 16-bit G alone would fall by
2^(16+Q) at each wrap whenever Q is below 16.

Before the charge, the count of a flow idle for more than 16 rounds is reset to
B, and a count behind B is raised to B (a modular maximum). The descriptor's
round is G plus its offset, min(15, (count - B) >> Q) taken after the charge.
A count that passes the end of round G+15 is clamped to B + 16 x 2^Q - 1, so
a count never leads the base by more than 16 rounds and the modular compare
stays valid. The flow's last round is set to G.

Every slice has a ring of 16 FIFOs. Round r is held in FIFO r mod 16, so the
FIFOs at offsets 0 to 15 hold rounds G to G+15. A descriptor goes to the FIFO of
its round, or, if that FIFO is full or closed, to the next later round whose
FIFO is open. A FIFO that has been full or passed over stays closed until G
moves past its round. This keeps the descriptors of a flow in order: a later
descriptor of the flow has a round at least as late, so it can never land in
a FIFO ahead of one that an earlier descriptor skipped.

Descriptors that find no open FIFO wait in order in the placement queue, and
the slice asks the top to close the intake. One heavy flow can therefore stop
the whole block until the next advance. This is the behaviour the requirements
ask for, since dropping the descriptor would lose its buffer handle.

Levels and units
----------------

============ ========================= =========================================================
Level        Module                    Job
============ ========================= =========================================================
slice        ``afq_enq_hop``           Enqueue register. Takes the slice's own descriptors and
                                       passes the rest east
slice        ``afq_flow_state``        Flow-state pipeline U1 to U5 over ``u_flow_mem0`` and
                                       ``u_flow_mem1``, flow register operations, scrub and
                                       initial sweep
slice        ``afq_fifo_mgr``          Placement queue, 16 FIFOs over ``u_fifo_mem0`` to
                                       ``u_fifo_mem3``, closing, head prefetch, round report
slice        ``afq_merge``             Merge stage. Passes east the earlier of its own head and
                                       the path from the west
top          ``afq_ingress``           West input register, flow checks, row split, drop count
top          ``afq_round_ctrl``        Reduction of the round reports, advance broadcast, intake
                                       control and the quantum change
top          ``afq_final_merge``       Earlier of the two rows' paths, east output register
top          ``afq_reg_port``          Register decode, slice access bus, global registers
============ ========================= =========================================================

``afq_sram_1r1w_128x64``, ``afq_clock_gate`` and ``afq_sync`` wrap the SRAM
macro, the clock gate cell and the reset synchronizer. No other module names a
kit cell.

Slice ports
-----------

Every slice output comes straight from a register. Every input goes straight
to a register, except ``mrg_w_*``, which feed the merge compare, so that each
hop of the enqueue and merge chains costs exactly one register.

======================= ==== ======= ==============================================================
Port                    Dir  Edge    Function
======================= ==== ======= ==============================================================
``clk``                 in   south   Clock, at the middle of the edge
``rst_n``               in   south   Synchronous reset, active low
``slice_id[2:0]``       in   south   Slice number, tied at the top
``scan_en``             in   south   Scan shift enable, also the clock gates' test enable
``scan_in[3:0]``        in   west    Scan chain inputs
``scan_out[3:0]``       out  east    Scan chain outputs
``enq_w_valid``         in   west    Descriptor from the west
``enq_w_desc[63:0]``    in   west
``enq_e_valid``         out  east    Descriptor passed east
``enq_e_desc[63:0]``    out  east
``mrg_w_valid``         in   west    Descriptor pushed from the west neighbour
``mrg_w_desc[63:0]``    in   west
``mrg_w_round[7:0]``    in   west    Round of that descriptor, low 8 bits
``mrg_w_pend``          in   west    Descriptors wait west of here
``mrg_w_prio[7:0]``     in   west    Earliest round waiting west of here
``mrg_w_ready``         out  west    West neighbour may push
``mrg_e_*``             out  east    Same group, to the east neighbour
``mrg_e_ready``         in   east    East neighbour lets this slice push
``init_done``           out  south   Flow table written after reset
``rnd_adv``             in   south   Advance, one cycle
``rnd_round[15:0]``     in   south   New G, valid with ``rnd_adv``
``rnd_quantum[4:0]``    in   south   Q, taken with ``rnd_adv``
``rnd_mask[15:0]``      out  south   FIFO occupancy by offset from G
``rnd_toggle``          out  south   Count of advances seen, modulo 2
``rnd_blocked``         out  south   A descriptor waits for an open FIFO
``rnd_room``            out  south   The placement queue can take all that may still arrive
``csr_req``             in   south   Flow register operation, one cycle
``csr_write``           in   south
``csr_flow[10:0]``      in   south   Flow number; the slice acts when [10:8] = ``slice_id``
``csr_wdata[15:0]``     in   south   Weight
``csr_ack``             out  south   Operation done, one cycle
``csr_rdata[63:0]``     out  south   Flow word with ``csr_ack``, 0 otherwise
======================= ==== ======= ==============================================================

The slice carries no ready on the enqueue chain. Intake is controlled at one
point, the top's ``enq_ready``, from the slices' ``rnd_room`` reports. A
per-hop ready would need a skid buffer of at least three descriptors at every
hop, since each hop puts a register on both sides of the ready wire.

Pipeline
--------

Latency is counted in register stages from the edge that takes a descriptor at
the west port.

======================================================== ========
Stage                                                    Cycles
======================================================== ========
West input register and row split (top)                  2
Enqueue hops to the owning slice, merge hops to row end  5
Flow-state update U1 to U4                               4
Placement and head register                              3
Final merge and east output register (top)               2
Total                                                    16
======================================================== ========

The five chain hops hold for every slice. Slice k of a row of four takes k+1
enqueue hops and 4-k merge hops.

Flow-state update
~~~~~~~~~~~~~~~~~

The same flow can arrive on consecutive cycles, so its count update is a
single-cycle loop.

U1
   The descriptor (or flow register operation, or scrub operation) is
   registered, and the flow word's read address goes to the macro of its local
   flow (``u_flow_mem0`` for 0 to 127, ``u_flow_mem1`` for 128 to 255).
U2
   The read data arrives. The flow is compared with the operations in U3, U4
   and U5, and the whole word is taken from the nearest match (U3 through the
   loop, U4 and U5 from their registers), else from the macro. The weight is
   selected and L x W is computed (14 x 16 bits).
U3
   The loop: select the count (loop register or U2's word), apply the idle
   reset, raise to B, add the charge, clamp. B and Q are registered here with
   the result.
U4
   The word is written to the macro, and the offset is computed from the B and
   Q that U3 used, so that an advance landing between U3 and U4 cannot wrap the
   offset.
U5
   Holds the word written in U4 for one more cycle, because a read sampled on
   the same edge as that write returns X.

A flow register operation or a scrub operation takes a U1 slot in which no
descriptor enters. A waiting register operation takes the slot by force after
16 cycles, and so does the scrub when it falls behind (below). The descriptor
that loses its slot waits in a holding register ahead of U1, and ``rnd_room``
falls until the holding register is empty.

The scrub walks the 256 local flows and visits one every 16 cycles, in a free
slot. A sweep that has fallen behind visits in every free slot. A visit resets an idle flow's count and last round, and writes nothing
otherwise. An advance can follow the one before it after four cycles and moves
G by at most 15 rounds, so a sweep of 256 visits (4,096 cycles) covers at most
15,360 rounds, inside the 2^15 rounds at which the 16-bit last round would
alias. The 17-round step of a quantum change needs the block drained first,
which takes far longer than four cycles. If a sweep is still open 4,096
rounds after it began, its visits take slots by force.

After reset the slice writes all 256 words (count 0, weight 0x0100, last round
0), both macros in parallel over 128 cycles, and then raises ``init_done``.

Calendar FIFOs and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FIFO p (0 to 15) lies in macro ``u_fifo_mem`` p mod 4, words (p div 4) x 32 to
(p div 4) x 32 + 31. Each FIFO has a 6-bit count, 5-bit read and write
pointers, the round it holds, and a closed flag. The flag belongs to the FIFO's
round in the ring and is cleared when G moves past that round.

U4 hands the descriptor and its absolute round to the FIFO manager. A round
below the slice's G is taken as G. The FIFO of round r is open if it is not
closed, not full, and either empty or holding round r. A FIFO left over from an
earlier round (not yet empty after G moved past it) is not open for its new
round. The placement picks the first open FIFO from the descriptor's round to
G+15, marks every FIFO it passed over as closed, and marks the FIFO it filled
as closed when it becomes full. The descriptor waits in the placement queue (16
entries, in order) if none is open, or if older descriptors wait there.

The head register presents the earliest waiting descriptor of the slice, taken
from the non-empty FIFO with the earliest round (rounds compared as offsets
from G - 16, so left-over FIFOs come first). Two prefetched entries keep one
descriptor a cycle flowing out of one FIFO. A read never addresses the word that
is written on the same edge.

Merge chain
~~~~~~~~~~~

Each merge stage compares the path from the west with its own head and
registers the earlier into ``mrg_e_*``. Rounds are 8-bit tags compared modulo
256, which is safe because every live round lies within 32 of G.

A hop is a push: a descriptor crosses at every edge at which ``mrg_e_valid`` is
high, and the receiver must take it. The receiver keeps a skid buffer of four
entries at its west input, bypassed when empty, and drives ``mrg_w_ready`` from
a register. The sender registers ``mrg_e_ready`` and pushes only while its copy
is high, so a push arrives three edges after the ready cycle that allowed it,
and the two ready cycles before the current one can still bring a push each.
The receiver keeps ready high while the entries it holds after the edge, plus
one push for each of those two cycles in which ready was high, leave at least
one entry free. The buffer can then never overflow. A buffer that drains after
a stall, with nothing more on its way, raises ready while it still holds
three entries, and these cover the three edges until the next push arrives,
so a drained chain resumes at one descriptor a cycle without a gap. In steady
flow ready stays high with one entry held.

The compare does not use the round of the descriptor at the front of the west
path alone. Each stage sends east, every cycle, ``mrg_e_pend`` and
``mrg_e_prio``: the earliest round of anything waiting at or west of it (its
skid buffer, its own FIFOs and head, and what its west neighbour reports). The
receiver takes from the west when the west priority is not later than its own
earliest round, with ties alternating. A later-round descriptor at the front
of a path can then no longer hold back an earlier round queued behind it.

The final merge at the top does the same between the ends of the two rows, and
fills a two-entry east output buffer that drives ``deq_*``.

Round protocol
--------------

Each slice keeps its own G and Q, loaded from ``rnd_round`` and
``rnd_quantum`` at each ``rnd_adv``, and a toggle bit that flips at each
``rnd_adv``. Every cycle it registers a report: ``rnd_mask`` (bit k set when
the FIFO of round G+k is non-empty; a left-over FIFO of a round below G sets
bit 0), ``rnd_toggle``, and ``rnd_blocked`` (the placement queue's oldest
descriptor finds no open FIFO).

The reports cross one register in the spine to ``afq_round_ctrl`` at the
spine's centre. The controller acts only on a cycle in which every slice's
toggle equals its own, so it never acts twice on reports made before its last
advance, whatever the size of that advance. It then ORs the masks:

* if bit 0 is clear and some bit is set, G advances to the earliest occupied
  round in one step;
* if no bit is set and some slice is blocked, G advances by one, which opens
  the FIFO at the new offset 15;
* otherwise G stays.

An advance flips the controller's toggle and crosses one register in the spine
to every slice, so all slices load the new G on the same edge. Descriptors
filed after a slice's report and before the advance end up below the new G.
The slice serves them first, and reports them as offset 0 until they leave.

A write of ``QUANTUM`` closes the intake and waits until the block is empty,
judged at the top from the kept and issued counts and from the ingress input
register, whose descriptor the kept count includes one edge later (one that
is being dropped is never filed and does not count).
The controller then sends one advance with G + 17 and the new Q. Every
flow's last round is then more than 16 rounds behind G, so no count made with
the old Q is ever compared with a base made with the new one.

Intake control
--------------

``enq_ready`` is a register at the west end of the spine. It is 1 when every
slice has raised ``init_done``, no quantum change is in progress, and every
slice's ``rnd_room`` is 1. ``rnd_room`` crosses one spine register, so from the
edge at which a slice lowers it, the block takes descriptors at two more edges.
Such descriptors, with all those already in the top's two registers, the
enqueue hops and U1 to U4, must fit the placement queue. The threshold in
``afq_fifo_mgr`` is set from that count and an assertion guards it.

Register access
---------------

``afq_reg_port`` samples the register port and decodes the address. Global
registers are served at the top. A flow register access is sent on the
``csr_*`` bus, which crosses one register in the spine to every slice. The slice
whose ``slice_id`` matches runs the operation through its flow-state pipeline
and answers with ``csr_ack`` and the word. The answers cross one register in the
spine, ORed, back to the port. Accesses to slices wait for ``init_done`` from
every slice, so the initial sweep can never overwrite a written weight.

Memories
--------

Every SRAM is the platform's ``fakeregfile_128x64`` (1R1W, 128 words of 64
bits, 8.36 x 33.6 um, pins on its west edge on M4), behind
``afq_sram_1r1w_128x64``. The wrapper gates ``rclk`` with the read enable and
``wclk`` with the write enable through ``afq_clock_gate``, because the macro's
Liberty charges 1.345 pJ on every clock edge. The platform's Verilog model has
other ports than its Liberty and LEF, so the project has its own model, which
returns X on a read of the address written on the same edge. The RTL never
depends on such a read.

There is one Liberty view, typical only. Sign-off derates the macros by 10%,
and every figure that rests on them is an estimate.

Clocks, reset and test
----------------------

There is one clock, ``clk``: 1.176 ns in mode ``func`` (1.000 ns in the 1 GHz
grade) and 10 ns in mode ``shift``. ``rst_n`` passes ``afq_sync`` (two flops) at the top's west end and
is then a synchronous reset. The top registers it once more in the spine for
each slice, and the slice registers it once again before use. At the top the
three registers that drive ``enq_ready``, ``deq_valid`` and ``reg_ack`` enter
reset one edge before the logic behind them (at the third and fourth edges
after ``rst_n`` falls), so that no transfer completes at an edge that resets
the logic behind its port. Both leave reset at the same edge. Every flop has a
synchronous reset or none, since ASAP7 has no scan flop with an asynchronous
one. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``afq_clock_gate``, with
``scan_en`` as test enable.

Scan flops (``SDFHx1``) are swapped in after the floorplan and stitched by
location after global placement. Each slice has four chains, each ending in a
lockup latch. The top joins each row's slice chains in series with its own
flops into eight chains. Mode ``func`` holds ``scan_en`` at 0. Mode ``shift``
leaves it free, so that its paths to every scan flop and clock gate are timed
at 10 ns together with the capture cycle. A register of the chip's scan
controller drives it, with 4 ns at the top's port, and the spine may add up
to 1 ns on the way to the slices, which take it at 5 ns.

Floorplan
---------

The floorplan follows the data flow: descriptors enter at the west, the
enqueue chain runs east along each row, and the merge chain returns east to
the final merge.

The requirements estimate the slice at about 22,000 cells. As synthesized it
has about 15,500 (3,517 registers), and its cells take 2,424 um2 once every
flop is counted as the scan flop that replaces it (release 1.1, run 19). The
clock tree, hold buffers and timing repair add about 10%, so the core is
sized for 2,424 x 1.10 = 2,666 um2 of cells and 1,685 um2 of macros (six of
8.36 x 33.6 um) at 54%, which is 8,059 um2. At about 1.5:1 and on whole row
pairs that is a 109.78 x 73.44 um core, and with its margins rounded to the
track grid the slice is 111.94 x 75.60 um. The routed slice holds 2,664 um2
of cells, 53.9% with the macros (run 19). Synthesis reads the slice's
constraints, so a change of its port budgets can move the outline by a
site or two (111.89 um wide in release 1.0).

The six macros stand in one row along the slice's north edge, in facing pairs,
so that each pair's pin edges face a channel of logic between them.
``u_flow_mem0`` and ``u_flow_mem1`` sit west of centre, above the enqueue
register and the flow-state loop. The FIFO pairs sit east, above the placement
logic and the merge stage. The band below the macros carries the pipelines,
and the south edge carries the control pins. The enqueue and merge pins sit in
the half of the west and east edges nearest the spine, at the same heights on
both edges, so that neighbouring slices line up.

The top is two rows of four slices with a spine between them, the lower row
mirrored north-south so that every slice's south pins face the spine.
Channels between slices and the margins at the west and east ends are
10.37 um (10 um rounded up to the site and M5 track grids), and the north and
south margins 5.13 um, so the die is 2 x 10.37 + 4 x 111.94 + 3 x 10.37 =
499.61 um wide. The top's own logic (about 6,000 cells, 974 um2 with scan)
would fit a spine of 4 um (run 2), so the 2.5:1 outline sets the spine
instead, at 38.6 um, and the die is 200.07 um high. The ingress and register
port sit at the spine's west end, the round controller near its centre, and
the final merge at its east end.

Clock tree
----------

The top's clock is an H-tree on M6 and M7. The trunk runs south on M7 from
``clk`` at the centre of the north edge, over the middle channel, to the spine
centre. From there it branches on M6 to the quarter points, then to the four
column centres, and then north and south to the eight slice clock pins at the
middle of their south edges. Buffers stand at the branch points in the spine,
and equal branch lengths and loads keep the tap arrivals within 25 ps at SS.
The top's own registers hang from the column nodes through the tree builder,
balanced to the tap arrival plus the slice's own insertion delay. Budget: H-tree
about 250 ps and slice tree about 200 ps against the 595 ps limit, and 100 ps
of skew across both levels. As built (run 19), the taps arrive at about
160 ps at SS within 2.2 ps of each other, and the registers of both levels
at 307 to 333 ps. Inside the slice the macros' gated clocks are leaves of
the register tree.

Power
-----

Slices route signals and supplies on M1 to M6, with M1 and M2 rails, M5 and M6
straps, a macro grid that ties the macros' M4 pins to M5, and supply pins on
M6. The top routes signals on M1 to M7 and runs its mesh on M8 and M9, dropping
to each slice's M6 pins. The 3% static IR budget is split 0.5% for the slice and
2.5% for the top, since the drops add. Each macro is taken at 2 mW on top of
its Liberty power.

Budgets
-------

=========================== ======================================== =================================================
Item                        Budget                                   How it is met
=========================== ======================================== =================================================
U3 loop at SS               1,176 ps less 35 ps and 5% derate        Mux, modular max, 32-bit add and clamp in one stage
U2 macro read               218 ps clock to output, plus 10% derate  Weight mux and 14 x 16 multiplier after it
Boundary hold at FF         Tap skew up to 25 ps plus tree spread    Delay cells inside the receiving slice, and
                                                                     10 ps of the sender's clock to output
Hop between slices at SS    Output and input maxima add up to the    Paired port budgets of the slice in both grades
                            period less 35 ps plus 50 ps             (section Slice port budgets)
Reduction and broadcast     One cycle each over up to 250 um         One register in the spine for each
SLVT                        At most 25% of cells at each level       LVT and RVT first, SLVT only by repair
Hold buffers                Under 10% of cell area                   Measured from the final database
=========================== ======================================== =================================================

Timing
------

Setup is timed at SS and hold at FF, in modes ``func`` and ``shift``, with
35 ps and 8 ps of clock uncertainty and a 5% derate on cells and wires (10%
on the macros).

Crosstalk bound
~~~~~~~~~~~~~~~

Sign-off's extraction gives each net a capacitance to ground and a coupling
capacitance Cc to each neighbour, and about 46% of the wire capacitance at
either level is coupling. The timer grounds every Cc, as if the neighbours
were quiet. If a neighbour switches the other way during the victim's edge,
the voltage across Cc changes by twice the supply, so the driver moves twice
the charge, and Cc acts as 2 Cc to ground. If the neighbour switches the
same way at the same time, the voltage across Cc does not change, and Cc
draws nothing. So we bound the delay that switching neighbours add by timing
setup at SS with every coupling counted twice and hold at FF with none
counted (Miller factors of 2 and 0), at each level and across both levels.

The bound leaves out the following:

* A neighbour whose edge is faster than the victim's can push the victim
  further than a factor of 2 while the two overlap (towards 3), or pull it
  earlier than 0 (towards -1).
* Couplings under 0.1 fF, which the extraction grounds, are not scaled.
* Glitches on quiet nets, which no tool here analyses (see the integration
  notes).
* At the top alone the slices are timed from their Liberty views, which
  ground their own couplings. Flat timing carries the bound into them.

It is also pessimistic, because it takes every neighbour as switching at
the worst moment. For the first two items we keep a margin of a third of
the largest step from the grounded figure to the bound, which stands for a
factor of 2.33 on the worst path. The largest step is 32 ps for setup and
4 ps for hold (the top's and the slice's worst paths, run 17 of the run
table), so the bound must leave 10 ps of setup and 5 ps of hold at every
level, each rounded up to 5 ps. In the slice's layout with spare cells
the hold step on the SRAMs' write buses grew to 6.9 ps (run 27); a third
of it still rounds up to 5 ps. The slice's repair gives the SRAMs'
inputs 8 ps of hold beyond the other paths' 10 ps for this.

Six-slice derivative
--------------------

The requirements accept 6 to 8 slices, with 256 flows a slice. The
derivative ``phuket_afq6`` is the same block at six slices: 1,536 flows and
36 SRAM macros. It is a second configuration of the same sources. The module
``phuket_afq6`` only instantiates ``phuket_afq`` with ``NUM_SLICES`` = 6, as
``u_afq``, so every name of the derivative's netlist starts with ``u_afq.``
(the slices are ``u_afq.u_slice_0`` to ``u_afq.u_slice_5``). The slice is the
hardened ``afq_slice`` of the eight-slice block, with the same GDS, LEF,
Liberty views and sign-off run. Both tops read the same constraints, since
their ports, clock, modes and budgets are the same. The targets are those of
the eight-slice top, with an outline of at most 72,000 um2.

At six slices a descriptor whose flow has ``flow[10:8]`` of 6 or 7 is dropped
and counted, register accesses to those flows behave as the interface
states, and ``ID`` reads 6. Each row holds three slices, so the row figures
of the interface take R = 3: latency 15 edges, read-ahead bound 18, 14 and
10 descriptors at places 0 to 2.

Outline
~~~~~~~

Two rows of three slices, ``u_afq.u_slice_0`` to ``u_afq.u_slice_2`` west to
east in the upper row and ``u_afq.u_slice_3`` to ``u_afq.u_slice_5`` in the
lower row, mirrored north-south. Channels, end margins and north and south
margins are those of the eight-slice top, so the die is
2 x 10.37 + 3 x 111.94 + 2 x 10.37 = 377.30 um wide.

The 2.5:1 outline of the eight-slice top belongs to rows of four. At this
width it would ask for a die 151 um high, lower than the two rows of slices.
The derivative's spine is sized by what it carries instead:

* The top's cells, 945 um2 once every flop is counted as its scan flop, need
  5.0 um of spine at 50% density over the die's width.
* The tree's cells at the spine centre and the column nodes take four rows.
* The buses run along the spine on M2, M4 and M6. At its busiest cut the
  eight-slice spine carries 293 nets and the derivative's 282 (run 21).
  Under the doubled spacing of every net that spans 40 um or more, each
  takes about two tracks, so about 580 tracks. A spine of 108 rows
  (29.16 um) holds 810 M2, 607 M4 and 455 M6 tracks, so the buses take
  about a third of them, or a little over half of M4 and M6, since the
  cells' pins crowd M2.

The spine is therefore 108 rows, 29.16 um, and the die is
377.30 x 190.62 um (71,920 um2, 1.98:1). At global route the derivative's
layers are at most 24% used (M4) with no overflow, as in the eight-slice top
(run 21). The ingress and register port sit at the spine's west end, the
round controller near its centre and the final merge at its east end, as in
the eight-slice top.

The project's floorplan check takes its outline figures from this table.

================= ====== ============= ================ ============= =============
Configuration     Slices Aspect        Die area (um2)   Spine (um)    Channels (um)
================= ====== ============= ================ ============= =============
``phuket_afq``    8      2.3 to 2.7:1  at most 100,000  at most 40    at most 12
``phuket_afq6``   6      1.9 to 2.1:1  at most 72,000   at most 29.16 at most 12
================= ====== ============= ================ ============= =============

Clock tree
~~~~~~~~~~

``clk`` stays at the centre of the north edge, which now lies over the
middle of ``u_afq.u_slice_1``. The trunk runs south on M7 across that slice,
which routes nothing above M6, at right angles to its M6 nets, to the spine
centre. Three columns do not split in two, so the tree is not an H. The
spine centre lies on the middle column. The root there drives three
branches on M6, each half a column pitch (61.2 um) to a fold point, one
west of the centre and two side by side east of it. A buffer at each fold
point drives its branch the second half pitch to its column node: on
outwards for the west and east columns, and back to the centre for the
middle one, so the middle branch folds back on itself within the spine.
Each column node then drives the clock pins of its two slices up and down
across the spine, as in the eight-slice top. Every path from the root to a
slice pin thus runs 122.4 um along the spine through the same two buffers
(``BUFx12f``), with equal wire and equal load, and the six taps match by
construction.

The first tree of the derivative put the column nodes at the fold points
and drove the pins from there, 61.2 um away. Its taps saw 60 ps edges
instead of 30 ps, the register trees were aimed at the slices' insertion
delay read at that edge, and the top's registers came out 25 ps later than
the slices' at SS, which cost the hold budgets of the slice outputs into
the final merge and the round controller in flat timing (run 22). The
second buffer brings the taps' edges back to those of the eight-slice top.

The trunk is about 5 um shorter than the eight-slice one and the tree has
as many buffer levels. The top's own registers hang from the three column
nodes through the tree builder, balanced to the tap arrival plus the
slice's insertion delay as in the eight-slice top.

Power and bumps
~~~~~~~~~~~~~~~

The M8 and M9 mesh keeps the eight-slice pitch, strap width and pad size.
The M9 columns alternate between VDD and VSS every 25 um, centred in the die.
377.30 um holds 15 columns, which would give VDD one more than VSS, so the
derivative has 14, seven a net. The bumps form the same checkerboard, each
net's 16 um pads 50 um apart both ways. 190.62 um holds seven rows, which
would give the two nets 28 and 21 pads (32 and 21 over 15 columns), so the
array keeps six rows, and each net has 21 pads. The eight-slice die holds
20 columns and eight rows, 40 pads a net, unchanged.

Scan
~~~~

The ports are those of the eight-slice top. Each of the eight chains runs
from ``scan_in[j]`` through slice chain j mod 4 of the three slices of its
row and then through the top's own flops to ``scan_out[j]``.

Spare cells and metal revision
------------------------------

Every level carries groups of spare cells in its base layers, so that a
logic change can later be made in the metal layers alone. A group is a
tie-low cell, seven logic cells and a scan flip-flop, named ``spare_N_*``
and placed side by side in one row. The groups are created after the first
global placement and before the scan stitch, fixed where the grid puts them
and stepped east past a tap where one is in the way, and the other cells are
placed and legalized around them. The tie-low drives the group's net
``spare_N_low``, which holds every logic input and the flop's D low, and the
logic outputs are left open. A metal change takes a cell by moving its
inputs from the tie net to its new drivers and wiring up its output. The
logic cells and the tie net are kept from repair and resizing.

================= ======================== ==========================================
Cell              Kit cell                 Use in a metal change
================= ======================== ==========================================
``spare_N_tie``   ``TIELOx1_ASAP7_75t_R``  Holds the group's inputs low
``spare_N_inv``   ``INVx2_ASAP7_75t_R``    Inverts a signal
``spare_N_buf``   ``BUFx2_ASAP7_75t_R``    Repowers a net or delays a short path
``spare_N_nand2`` ``NAND2x1_ASAP7_75t_R``  With the inverter, any two-input function
``spare_N_nor2``  ``NOR2x1_ASAP7_75t_R``   With the inverter, any two-input function
``spare_N_ao21``  ``AO21x1_ASAP7_75t_R``   Adds a set term to an enable or next state
``spare_N_oa21``  ``OA21x2_ASAP7_75t_R``   Adds a clear term to an enable or next state
``spare_N_xor2``  ``XOR2x1_ASAP7_75t_R``   Inverts a signal under control of another
``spare_N_flop``  ``SDFHx1_ASAP7_75t_R``   Holds a new register bit
================= ======================== ==========================================

The mix covers the small changes that a metal fix usually needs: a
polarity, a repowered net, a gate in a decode, or a term added to a
register's next state, which AND-OR and OR-AND cells do in one stage, and
the flop holds a new register bit. Each group has its own tie-low, so that
no tie wire leaves the group.

The flop is the design's own scan type. Its D is on the tie net, its clock
pin on the level's clock net (``clk``, ungated) and its scan enable on
``scan_en``, and the stitch gives it its scan input by location like any
other scan flop, so the tree builder balances it with the other registers
and a shift passes through it. Its output drives only the next scan input,
so in functional mode it holds 0 from the first edge and is unobservable.
It is fixed in place only. Neither the flop nor its clock, scan enable,
scan input and output nets are dont_touch, since a dont_touch flop stops the
tree builder at its clock pin and blocks hold repair on its scan hops. A
metal change takes it by moving D to the new next state and adding loads to
its output net, which also stays in the chain.

A spare must lie near the logic it joins. Every point of a level's
standard-cell area must therefore lie within 20 um of a group's centre. In
the slice that area is the rows outside the 2 um halos of the SRAMs. At a
top it is the spine and the end margins, the rows outside the slices' halos
and the blockages over the north and south margins and the channels. The
middle of a slice lies 37.8 um, half the slice's height, from the nearest
top row, beyond the reach of any group of the top, and each slice carries
its own groups. The spine's centre row and the row below it are kept free of
groups for the clock tree's branch cells and register tree roots.

The groups are laid out as follows.

* The slice puts two lines of eight groups in the band of 37.82 um between
  the core's south edge and the SRAMs' halos, at a quarter and three
  quarters of its height, in columns 109.78 / 8 = 13.72 um apart. The
  channel between the two SRAMs of each pair takes two more, at a quarter
  and three quarters of the SRAMs' height.
* A top's spine takes one or two lines of groups, whichever needs fewer. A
  line leaves h, the farthest vertical distance from a spine point to its
  nearest line, and allows columns 2 sqrt(20^2 - h^2) um apart. One line
  sits in the row above the centre row. Two lines sit at a quarter and
  three quarters of the spine's height.
* Each end margin beside a slice takes two groups, at a quarter and three
  quarters of the slice's height.
* A top adds a group beside the register port's state register
  (``u_reg_port.state_q``) for each group short of two within 17 um of it,
  counted as the grid's groups stand once placed. ECO 1 needs one group's
  inverter, AO21 and OA21 there, and two groups give it at least twice
  that. The 3 um below the reach of 20 um allow for the register's move in
  legalization and for a group stepped past a tap: counted at the grid's
  points, the derivative's second group had ended 20.5 um away (run 27 of
  the run table).

In the eight-slice top the spine is 38.61 um. One line would leave h =
19.6 um and columns 8.2 um apart, 61 of them. Two lines leave
h = 9.65 um and columns 35.0 um apart, so 15 columns across the core's
497.45 um, 33.16 um apart, and 30 groups. The derivative's spine is
29.16 um. One line leaves h = 14.98 um, columns 26.5 um apart, so 15 columns
25.01 um apart. Two lines would leave h = 7.29 um and take 11 columns each,
22 groups against 15. Both tops add eight groups in the end margins, and
groups at the register port until two lie within 17 um of its state
register as placed: one where a grid group lies that near, two where none
does (the eight-slice top of release 1.6, whose register port was placed
further from the grid's lines).

The figures below are those of run 36 of the run table, and the
eight-slice top's of run 40. The slice's come from its placed layout,
which its floorplan check reads, and the tops' from their finished layouts. The share is taken of the level's standard cells
without taps and fill: 17,232 in the slice (16,533 at 1 GHz), 8,747 at the
eight-slice top and 7,953 at the derivative's. Farthest is the greatest distance from a
point of the area, sampled at every row and about every micron along it, to
the nearest group's centre. Near port counts the groups within 20 um of the
centre of the register port's state register. The floorplan checks of all
three levels take the group's cells, the counts and the grids from these
two tables.

=================== ====== ===== ============== ====== ====================== ============= =========
Level               Groups Cells Share of cells Grid   Other groups           Farthest (um) Near port
=================== ====== ===== ============== ====== ====================== ============= =========
``afq_slice``       22     198   1.15%          2 x 8  6 in the SRAM channels 11.83
``afq_slice_1ghz``  22     198   1.20%          2 x 8  6 in the SRAM channels 11.83
``phuket_afq``      40     360   4.12%          2 x 15 8 end margins, 2 port  19.34         4
``phuket_afq_1ghz`` 39     351   3.90%          2 x 15 8 end margins, 1 port  19.34         3
``phuket_afq6``     24     216   2.72%          1 x 15 8 end margins, 1 port  19.41         2
=================== ====== ===== ============== ====== ====================== ============= =========

The 1 GHz grade keeps the 850 MHz spare plan: ``afq_slice_1ghz`` and
``phuket_afq_1ghz`` take the rows of ``afq_slice`` and ``phuket_afq``.

The metal revision is read in ``ID`` bits [7:4]. ``afq_revision``
(``u_revision``, or ``u_afq.u_revision`` in the derivative) holds a
tie-high ``u_high_N`` (``TIEHIx1``) and a tie-low ``u_low_N`` (``TIELOx1``)
for each bit N. The base layers connect bit 4+N to ``u_low_N``, so the base
reads revision 0, and a metal change moves a bit's wire from its tie-low to
its tie-high. Synthesis keeps all eight cells (dont_touch), the tie-highs
without loads among them. The top's placement puts each bit's pair beside
the first cell of the register port's read logic that the bit drives, so
that the wire a change moves stays short, and fixes them there. The
revision check traces each bit in the synthesized netlist from its
connected tie cell through that logic to the register
``u_reg_port.reg_rdata[4+N]``.

A metal change gives some nets new pins, and the router routes each such
net again whole. Anything it had on M6 or above would then move, and those
layers must stay as they are. At a top the nets that a change at the
register port can need are therefore routed on M2 to M5 in the base:

* the next-state (D) nets of the port's registers;
* the port's read decode and the branch of the top's reset that reaches its
  reset terms, found by their logic function over the port's address, state
  and write registers and the two registers that make the logic's reset (every
  net that is a read in ``GLOBAL``, with or without the reset term, the
  ``STATUS`` address or its upper or lower part, alone or joined with the
  read, or the reset itself);
* the revision cells' output nets;
* the D and output nets of bit 0 of the ingress's ``DROPPED`` count, which
  differ exactly at the edges where a drop is counted;
* every spare group's tie net and its flop's scan input and output nets.

The route log counts them: 321 at the eight-slice top and at the 1 GHz top, and
287 at the derivative's (run 35). In the derivative's first base
the quantum request's next-state net ran 30 um on M6, and ECO 1's script
stopped on it (run 27).

ECO 1
-----

ECO 1 is the first metal change, made on both tops. A ``QUANTUM`` write is
acknowledged like a global register, whatever ``deq_ready`` does, and the
change runs on behind the acknowledge (see the interface specification,
section Quantum change by revision). ``ID`` reads revision 1. The slice does
not change, and its base serves both revised tops.

In the RTL the register port's state register goes to ``GLOBAL`` instead of
``QUANTUM_WAIT`` after a ``QUANTUM`` write. ``QUANTUM_WAIT`` stays in the
code but is no longer entered. In gates, the cycle of such a write is the
one in which the D input r of ``u_reg_port.quantum_request`` is 1. With s
the base's next state of the state register (``IDLE`` 000, ``GLOBAL`` 001,
``QUANTUM_WAIT`` 100):

* ``state_q[2]`` takes s[2] and not r, an inverter and an OA21 with both A
  inputs on s[2];
* ``state_q[0]`` takes s[0] or r, an AO21 with both A inputs on r;
* ``state_q[1]`` and every other register keep their logic.

All three cells come from the spare group nearest the state register, and
``ID`` bit 4 moves from ``u_low_0`` to ``u_high_0``. Nine nets change their
pins: the three D nets, the three new outputs, the group's tie net, and the
two nets of the revision bit.

The change is made in ``eco/eco1/``. ``rtl.patch`` and ``tb.patch`` change
a copy of the sources, which ``make eco`` writes under ``build/eco1/`` and
synthesizes as the reference of the equivalence check. ``eco.tcl`` starts
from each top's finished database, finds the register port's registers, the
revision cells and the nearest free spares by name and place, rewires them,
and routes the nine nets again with every other net fixed, with wires on M2
to M5 and vias down to the cells' M1 pins. It
then writes the revised database, DEF, netlist and parasitics, from which
the GDS and views follow as for the base. The revised tops are signed off as
``phuket_afq_eco1`` and ``phuket_afq6_eco1`` with the base's limits and
bumps. Their own targets are no cell added, removed or moved, at most the
nine nets rerouted, and no change at all on M6 to M9 and their vias, which
carry the clock tree, the spine's long buses and the power grid.

ECO 2
-----

ECO 2 is the second metal change, made on the eight-slice top on top of
ECO 1 and read as revision 2. ``STATUS[4]`` is a sticky drop flag, set at
each edge where the ingress counts a drop and cleared by a read of
``STATUS`` (see the interface specification, section Drop flag). It is the
first change that needs a register, which a spare flop gives.

In the RTL the register port holds one more register, set by the
ingress's drop strobe and cleared by a ``STATUS`` read in the ``GLOBAL``
state, and ``global_data`` takes it at ``ADDR_STATUS`` bit 4. In gates, let
f be the spare flop (its QN is not f), s a ``STATUS`` read in ``GLOBAL``
with the reset term, and d a counted drop:

* s is the AND of two nets that the base already has, the read decode in
  ``GLOBAL`` and the ``STATUS`` address, found by their function: a NAND2
  gives not s. Where synthesis left no net with the whole ``STATUS``
  address, only its lower bits (0x3 in [1:0]) and its upper bits (0 in
  [11:2]) on two nets, as in release 1.6, an AO21 with its B input left on
  its tie joins them first;
* t = s and f is a NOR2 of not s and QN;
* ``reg_rdata[4]`` takes its old next state or t, an AO21 with both A
  inputs on t;
* d is where bit 0 of ``DROPPED`` changes, so not d is an XOR2 of that
  bit's D and QN nets (under reset the reset term below decides);
* not (f and not s) is an XOR2 of QN and t;
* f's next state is the reset term AND (d or (f and not s)): a NAND2 of the
  two XOR2 outputs, then an OA21 with both A inputs on it and B on the
  reset branch at the port.

That is one flop, two NAND2, a NOR2, an AO21 (two where the address is
split), two XOR2 and an OA21, taken from the groups within 20 um of the
register port (three at the eight-slice top, and ECO 1 already holds one
group's inverter, AO21 and OA21). ``ID``
bit 4 goes back to ``u_low_0`` and bit 5 moves to ``u_high_1``. The nets
whose pins change against revision 1 are:

* seven that the base has, eight where the address is split: the read
  decode, the ``STATUS`` address or its two parts, the reset branch, the D
  and QN nets of ``DROPPED`` bit 0, the old next state of ``reg_rdata[4]``
  and the flop's QN net (also its scan hop);
* seven new nets, the outputs of the seven gates, or eight;
* the tie nets of the groups whose cells it takes, at most the three within
  reach;
* the four nets of revision bits 4 and 5.

That is at most 21 nets, or 23 where the address is split. Against the
base at revision 0, which the frozen check compares, ECO 1's nine nets
count as well, and the two nets of bit 4 are among both, so at most
9 + 21 - 2 = 28 nets are rerouted, or 9 + 23 - 2 = 30. A group's tie net
that both changes take counts once too, which leaves the figure lower in
practice. The sign-off goal is 30, since the base of release 1.6 has the
address in two parts.

The change is made in ``eco/eco2/``, whose patches apply after ECO 1's to a
copy of the sources under ``build/eco2/``. ``eco.tcl`` starts from the
finished database of revision 1, finds the registers and revision cells by
name, the decode and reset nets by their function, and the nearest free
spares within 20 um of the register port, rewires them and routes their
nets again with every other net fixed, as ECO 1 does. The revised top is
signed off as ``phuket_afq_eco2`` with the eight-slice top's limits and
bumps, and compared with the base at revision 0 on the frozen layers.

1 GHz speed grade
-----------------

A NIC whose egress logic runs on a 1 GHz core clock can take the block on
that clock, without a clock-domain crossing at either edge. For such a NIC
we built a 1 GHz speed grade of the eight-slice block as two levels of its
own:

===================== ================ ===============================================================
Level                 Module           Built from
===================== ================ ===============================================================
``afq_slice_1ghz``    ``afq_slice``    The same slice, hardened again in the 850 MHz outline
``phuket_afq_1ghz``   ``phuket_afq``   The top at revision 1, from the sources as ECO 1 patches them,
                                       over eight copies of ``afq_slice_1ghz``, with the 850 MHz die,
                                       floorplan, channels, spine, H-tree, mesh and bumps
===================== ================ ===============================================================

The RTL and the testbench are unchanged. Mode ``func`` runs at 1.000 ns and
mode ``shift`` keeps its 10 ns. The 850 MHz levels build unchanged beside
the new ones, and the six-slice derivative has no 1 GHz grade.

Timing gap
~~~~~~~~~~

We started from release 1.3's sign-off (run 28), timed at 1.176 ns. A
period of 1.000 ns takes 176 ps off every setup path, and the crosstalk
bound must still leave 10 ps of setup and 5 ps of hold (section Crosstalk
bound). Hold does not move with the period. The setup that each level had
to find is therefore 186 ps less its slack under the bound, where the
couplings count twice:

========= ==================== ================= =================
Level     Setup slack (run 28) Under the bound   Needed at 1 GHz
========= ==================== ================= =================
Slice     +53.6 ps             +29.9 ps          about 156 ps
Top       +97.6 ps             +49.6 ps          about 136 ps
Flat      +37.1 ps             +29.9 ps          about 156 ps
========= ==================== ================= =================

The worst flat path lies inside the slice. It is the skid buffer's round
compare, from ``u_merge.u_skid.entry_round`` to ``stored_min``, with 970 ps
of cells in 25 stages. Its launch clock arrives at 330 ps and its capture
clock at 285 ps, but the reconvergence credit gives back 38 ps of the
difference. The tree's own skew on this path is thus about 7 ps, and the
rest is the 5% clock derate on the part of the tree that both registers
share. Balancing the tree would recover little. The data path, about
1,097 ps with the clock to output, the nets and the setup time, must lose
about 132 ps, or 150 ps under the bound (run 28).

At the top the worst path ends in the final merge's skid buffer for the
lower row (``u_final_merge.u_skid_lower``) and starts at the merge outputs
of ``u_slice_7``. The slice's timing view gives those outputs 303.5 ps from
its clock pin, the slice's insertion delay included, and the path then
passes 848 ps of cells in 22 stages. At 1 GHz its plain slack misses by
about 78 ps, and coupling takes 48 ps more under the bound (run 28).

The slice's own worst path at 850 MHz starts at ``rnd_adv``, whose input
budget was 700 ps, and carries two hold buffers of about 40 ps each. The
slice's flow gave every input a flat 40 ps hold allowance, more than flat
timing shows any input needs, and hold repair met it on this path. Without
the two buffers the path would miss by about 43 ps at 1 GHz instead of
122 ps (run 28).

Levers
~~~~~~

We sorted the levers by the cause they act on and used those that the
three paths call for:

=================================================== ================================== ===========
Lever                                               Cause                              Used
=================================================== ================================== ===========
SLVT cells in timing repair, at both levels         Cell delay of the compare paths    Yes
Slice port budgets set again from flat timing       Hold buffers on setup paths        Yes
Top's setup repair margin and long-net spacing      Coupling on the top's routes       Yes
Merge unit placed against its skid buffer           Wire in the skid compare           Not needed
Output registers moved towards the pins             Clock to output at the slice       Not needed
A shorter slice tree                                Derate on the shared clock tree    Not needed
Retiming in the RTL                                 Logic depth                        No
=================================================== ================================== ===========

Timing repair may take SLVT cells at both levels. In the kit's SS Liberty
an AO331 is about 16% faster in SLVT than in LVT, and LVT is about 24%
faster than RVT. Cells still start as LVT and RVT, and the SLVT share of
each level is held within its limit (see SLVT share below).

The slice's port budgets were set again, the maxima from flat timing of
the 850 MHz layouts, with the two ends of each hop between slices paired
(see Slice port budgets below). The minima replace the flat 40 ps hold
allowance. The inputs from the spine keep what flat timing needs, and those
from a neighbouring slice what the taps' skew needs, so hold repair no
longer pads a setup path from the spine beyond need. The scan inputs keep
the 20 ps early arrival of mode ``shift`` in the layout's constraints.

At the top, setup is repaired 30 ps beyond need on the global routes, as
the slice always was. Nets of 10 um or more on paths with less than 60 ps
of setup slack are given twice the spacing, as in the slice. This comes on
top of release 1.1's rule that spaces every net of 40 um or more.

The slice's pins and outline, the top's floorplan, the H-tree and the tree
settings are those of the 850 MHz grade. The RTL is unchanged as well. A
path that could only be met by an RTL change is listed and not retimed,
because an RTL change would be a job of its own.

The first layouts of the grade met the bound at the slice but missed it by
about 6 ps at the top and in flat timing (run 30). With the top's repair
margin and spacing added, both cleared the 10 ps with room to spare
(run 31).

========= ================= =================
Level     Run 30            Run 31
========= ================= =================
Slice     +39.5 ps          unchanged
Top       +4.2 ps           +43.8 ps
Flat      +4.1 ps           +39.5 ps
========= ================= =================

The figures are setup slack at SS under the crosstalk bound. The slice was
not changed for run 31.

SLVT share
~~~~~~~~~~

SLVT cells may make up at most 25% of the cells at each level, counted and
reported by level.

===================== ======= =================== ======
Level                 Limit   SLVT cells (run 31) Share
===================== ======= =================== ======
``afq_slice_1ghz``    25%     1,254 of 17,085     7.3%
``phuket_afq_1ghz``   25%     487 of 9,026        5.4%
===================== ======= =================== ======

Skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Useful skew does not help the merge paths much. The skid registers capture
``mrg_w_*`` straight from the slice's pins, and the merge outputs leave from
registers, so both ends of a merge hop are port-path registers. Sign-off
holds port-path registers within 5% of the period or 30 ps of the mean
clock arrival (its figures for ASAP7). Useful skew on the ``mrg_w_*``
capture registers or on the output registers is capped at that window,
well below the 100 ps skew budget of section Clock tree.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The 1 GHz slice is timed alone against the budgets below, counted from the
mean clock arrival at its own registers as at 850 MHz. Beside each maximum
is the largest delay seen outside the slice at SS, and beside each minimum
the earliest arrival at FF, in flat timing of the 850 MHz layouts (run 28)
and of the 1 GHz layouts (run 31). All values are in ps. The scan ports
keep the 850 MHz slice's budgets, except that ``scan_out`` leaves 4,600 ps
outside in mode ``shift`` (see the hops below).

=================== ====== ==== ======== ======== ==== ======== ========
Ports               Dir    Max  Run 28   Run 31   Min  Run 28   Run 31
=================== ====== ==== ======== ======== ==== ======== ========
``enq_w_*``         input  500  340      386      -15  37       37
``mrg_w_*``         input  300  180      179      -15  29       31
``mrg_w_ready``     output 550  298      116      -10  91       13
``enq_e_*``         output 600  498      284      -10  69       16
``mrg_e_*``         output 760  901      692      -10  9.2      7.7
``mrg_e_ready``     input  500  297      287      -15  37       37
South inputs        input  680  620      583      10   23       24
South outputs       output 700  549      515      -20  9.2      4.9
=================== ====== ==== ======== ======== ==== ======== ========

The south inputs are ``rst_n``, ``slice_id``, ``rnd_*`` and the ``csr_*``
inputs, and the south outputs are ``init_done``, ``rnd_mask``,
``rnd_toggle``, ``rnd_blocked``, ``rnd_room``, ``csr_ack`` and
``csr_rdata``.

Each hop between slices joins one slice's output budget to its
neighbour's input budget, and the two must fit together, so that slices
signed off alone against them also meet each other. For setup the sender
drives the hop by the period less the uncertainty less its output maximum,
and the receiver takes it as arriving by its input maximum. The two maxima
must therefore add up to at least the period less 35 ps plus what the
channel costs. We allow 50 ps for the channel: 25 ps for the taps' skew
(section Budgets) and 25 ps for the wire across the 10 um channel, the real
driver and load against those of the constraints, and the derate on the
two slices' own branches of the tree. Flat timing shows about 21 ps of the
second part, since the enqueue outputs reached the next slice at up to
386 ps (run 31) while the sender's budget holds them to 365 ps.

For hold the two minima must leave the taps' skew between them. Every
output to a neighbour holds 10 ps past the sender's mean clock, and every
input from one is held from 15 ps before the receiver's, which leaves
25 ps. Flat timing saw no neighbour's output arrive earlier than 31 ps at FF
(run 31), so the sender's registers and output buffers give the 10 ps
without delay cells, and the delay cells of the receiving slice take the
other 15 ps. The south inputs come from the spine's registers, which have
no budget of the slice to pair with, and keep the minimum that flat timing
shows.

=============== ================================== ======= ====== ======= ======= ====== ====
Hop             Sender to receiver                 Out max In max Channel Out min In min Skew
=============== ================================== ======= ====== ======= ======= ====== ====
Enqueue         ``enq_e_*`` to ``enq_w_*``         600     500    135     -10     -15    25
Merge           ``mrg_e_*`` to ``mrg_w_*``         760     300    95      -10     -15    25
Merge ready     ``mrg_w_ready`` to ``mrg_e_ready`` 550     500    85      -10     -15    25
Scan (shift)    ``scan_out`` to ``scan_in``        4,600   5,500  135     -100    -20    120
=============== ================================== ======= ====== ======= ======= ====== ====

The channel column is the sum of the maxima less 965 ps (9,965 ps in mode
``shift``), and the skew column is the room between the two minima. The
850 MHz slice pairs its hops by the same rule: 700 + 500, 930 + 300 and
700 + 500 ps leave its enqueue, merge and merge-ready channels 59, 89 and
59 ps beyond 1,141 ps, and its minima and scan budgets are those above. In
mode ``shift`` the functional ports keep their ``func`` budgets. Mode
``func`` times the same paths against a tenth of that period, so its pairs
bound these hops in the capture cycle too.

The maximum of ``mrg_e_*`` is the one budget that shrinks below what the
850 MHz layouts saw. From the row ends these outputs feed the final merge's
compare, which took up to 901 ps behind them at 850 MHz. At 1 GHz the
compare must finish within 760 ps of the slice's mean clock, which leaves
the slice 1,000 - 35 - 760 = 205 ps for its clock to output. In flat timing
of the first 1 GHz layouts the compare took 777 ps, 17 ps over the budget
(run 30), and after the top's repair it took 692 ps (run 31).

Slice utilization
~~~~~~~~~~~~~~~~~

The 1 GHz slice keeps the 850 MHz outline, 111.94 x 75.60 um, and its
cells take slightly less area than those of the 850 MHz slice.

===================== =================== ============= ============= ===========
Level                 Cells (um2)         Macros (um2)  Core (um2)    Utilization
===================== =================== ============= ============= ===========
``afq_slice``         2,711 (run 28)      1,685.4       8,062.4       54.5%
``afq_slice_1ghz``    2,656.4 (run 31)    1,685.4       8,062.4       53.9%
===================== =================== ============= ============= ===========
