Phuket-AFQ interface
====================

Phuket-AFQ is seen from outside through four groups of pins: the west
descriptor input from the queue manager, the east descriptor output to the
transmit engine, the register port, and the clock, reset and scan pins. Every
output is driven from a register. Every input is sampled by a register, except
``deq_ready``, which also selects the east output register's next value, and
``rst_n``, which enters a synchronizer.

All timing below is in cycles of ``clk``. "Edge" means a rising edge of ``clk``.

Top-level ports
---------------

============================= ====== ======= ===============================================
Port                          Dir    Edge    Function
============================= ====== ======= ===============================================
``clk``                       in     north   Core clock, 850 MHz (1.176 ns), 1 GHz in the 1 GHz grade
``rst_n``                     in     west    Asynchronous reset, active low
``enq_valid``                 in     west    Descriptor offered
``enq_desc[63:0]``            in     west    Descriptor
``enq_ready``                 out    west    Block takes a descriptor at this edge
``deq_valid``                 out    east    Descriptor offered
``deq_desc[63:0]``            out    east    Descriptor
``deq_ready``                 in     east    Transmit engine takes the descriptor
``reg_req``                   in     west    Register access request
``reg_write``                 in     west    1 for a write, 0 for a read
``reg_addr[11:0]``            in     west    Word address
``reg_wdata[31:0]``           in     west    Write data
``reg_ack``                   out    west    Access complete, high for one cycle
``reg_rdata[31:0]``           out    west    Read data, valid while ``reg_ack`` is high
``scan_en``                   in     west    Scan shift enable, 0 in functional mode
``scan_in[7:0]``              in     west    Scan chain inputs
``scan_out[7:0]``             out    east    Scan chain outputs
============================= ====== ======= ===============================================

The top-level parameter ``NUM_SLICES`` (6 to 8, built as 8) sets the number of
slices. Flow capacity is 256 x ``NUM_SLICES``.

1 GHz grade
~~~~~~~~~~~

The 1 GHz grade (``phuket_afq_1ghz``) is the eight-slice block at revision
1, clocked at 1 GHz (1.000 ns). Its ports, registers and behaviour are
those described in this document for revision 1. A ``QUANTUM`` write is
acknowledged like a global register (see `Quantum change by revision`_),
and ``ID`` reads 0x4146_5118. The block takes and issues one descriptor a
cycle, which is 1,000 M descriptors/s. Latencies are counted in cycles and
do not change with the clock: a descriptor of the current round, taken into
an empty FIFO without contention, is issued 16 edges after the edge that
took it (see `Latency`_).

The port budgets are those of the 850 MHz block in picoseconds, because the
neighbours' delays do not shrink with this block's clock:

============================= ======== ========
Ports                         Input    Output
============================= ======== ========
``enq_*`` (west)              530 ps   530 ps
``deq_*`` (east)              470 ps   470 ps
``reg_*`` (register port)     600 ps   600 ps
============================= ======== ========

Descriptor
----------

============ ======== ==========================================================
Field        Bits     Meaning
============ ======== ==========================================================
flow         [63:52]  Flow number. Slice = flow[10:8], local flow = flow[7:0]
length       [51:38]  Bytes, 1 to 16,383
class        [37:34]  Traffic class, carried unchanged
handle       [33:0]   Buffer handle, carried unchanged
============ ======== ==========================================================

A descriptor leaves the block exactly as it entered. A descriptor whose flow
has no slice (flow[11] = 1, or flow[10:8] >= ``NUM_SLICES``) or whose length is
0 is dropped at the west ingress, counted in ``DROPPED``, and never issued.

West input
----------

A descriptor is taken at every edge where ``enq_valid`` and ``enq_ready`` are
both 1. ``enq_ready`` is a register output, so the queue manager can decide
from the value it sees before the edge. ``enq_desc`` is only read at such an
edge. With ``enq_ready`` high and ``enq_valid`` high on every cycle, the block
takes one descriptor a cycle indefinitely, as long as the flows' FIFOs have room.

``enq_ready`` is 0 in these cases:

* while the block is in reset, and from reset release until every slice has
  written its flow table (about 135 cycles, see `Reset`_);
* while the intake is held for a change of quantum (see ``QUANTUM``);
* while some slice has too little room left in its placement queue to take
  every descriptor that may still reach it. This happens only when a
  descriptor finds no open FIFO at or beyond its round (see
  `Full and closed FIFOs`_), and lasts until the ring rotates. It holds the
  intake of the whole block, not only of that flow's slice, and is counted in
  ``INTAKE_STALLS``;
* for up to 10 consecutive cycles (9 in the six-slice block) each time a
  register access or the flow-table scrub takes a pipeline slot from a
  descriptor (see `Register access and descriptors`_). It is counted in
  ``INTAKE_STALLS`` as well.

East output
-----------

A descriptor is issued at every edge where ``deq_valid`` and ``deq_ready`` are
both 1. Once ``deq_valid`` is high, ``deq_valid`` and ``deq_desc`` hold their
values until that edge. ``deq_ready`` may be held low for any time, and no
descriptor is lost. With ``deq_ready`` high, the block issues one descriptor a
cycle while it holds any descriptor that it took 14 + R or more edges before
and that has not waited in the placement queue.

Ordering
~~~~~~~~

* Descriptors of one flow are issued in the order they were taken.
* Each descriptor gets a finish round from its flow's byte count (see the
  specification, section Function). A slice serves its rounds in order, except
  for what it has already read ahead. Its fetch stage and head buffer hold up
  to three descriptors, so a descriptor filed in the FIFO of its own round
  leaves its slice behind at most three descriptors of later rounds, those
  already read when it was filed. Between slices, the merge chain passes the
  earlier round first, so the east output follows round order closely but not
  exactly: a descriptor already moving through the merge chain is not
  overtaken.
* Order between flows is otherwise free. A test may check the shares that
  flows get over a window in which all of them stay backlogged. A flow with
  reciprocal weight W gets a share of bytes proportional to 1/W.

The read-ahead of a slice can be checked at the east port, where the merge
chain adds what it holds. The chain keeps the order of each slice. Between a
slice and the east port it holds at most four descriptors for each merge hop
(the sending stage's output register and the receiving skid buffer) and three
in the final merge (its merge register, its spare entry and the east output
register). Each row has R = ``NUM_SLICES`` / 2 slices, four in the
eight-slice block and three in the six-slice one. The slice at place k of its
row (k is the slice number modulo R, counted from the west end) has R - k
merge hops, so its path holds up to 4(R - k) + 3 descriptors. A descriptor
taken at edge a is filed at edge a + 8 + k, and a descriptor of its slice
that leaves the slice after that edge is issued at edge a + 10 + R or later.
A descriptor filed in the FIFO of its own round is therefore issued after at
most 4(R - k) + 6 descriptors of later rounds of its own slice that were
issued at edge a + 10 + R or later.

=== ========= ======== ========== ======
R   Place k   Slices   Path holds Bound
=== ========= ======== ========== ======
4   0         0 and 4  19         22
4   1         1 and 5  15         18
4   2         2 and 6  11         14
4   3         3 and 7  7          10
3   0         0 and 3  15         18
3   1         1 and 4  11         14
3   2         2 and 5  7          10
=== ========= ======== ========== ======

The bound does not cover a descriptor that was sent on to a later FIFO (see
`Full and closed FIFOs`_), that waited in the placement queue, or whose round
G had passed before it was filed. Each of these is filed behind what its FIFO
already holds. The one-cycle wait in the holding register (see `Register
access and descriptors`_) does not change the bound.

Latency
~~~~~~~

A descriptor whose round is the current one, taken when its FIFO is empty, the
block holds no other descriptor, and ``deq_ready`` is high, is issued 12 + R
edges after the edge that took it, and never more than 13 + R, where R is the
number of slices in a row. That is 16 and 17 edges in the eight-slice block,
and 15 and 16 in the six-slice one.

Register port
-------------

An access starts when ``reg_req`` is 1 in a cycle in which the port is idle.
``reg_write``, ``reg_addr`` and ``reg_wdata`` are taken with it, and the
requester must hold all four until ``reg_ack`` is seen. ``reg_ack`` is high
for exactly one cycle, and ``reg_rdata`` is valid in that cycle (0 for a
write). ``reg_req`` is ignored in the cycle in which ``reg_ack`` is high, and so
are ``reg_write``, ``reg_addr`` and ``reg_wdata``, so the requester may keep
``reg_req`` high and present the next access in the cycle after. One access is
served at a time.

A global register is acknowledged within 6 cycles. A flow register waits for
the flow table of its slice and is acknowledged within 60 cycles once every
slice has finished its initial sweep (up to about 200 cycles after reset). A
write of ``QUANTUM`` is acknowledged only after the block has drained in
revision 0, and like a global register in revision 1 (see `Quantum change by
revision`_). Accesses are ignored while the block is in reset.

======== ================= ====== ============ ==================================================
Address  Name              Access Reset        Contents
======== ================= ====== ============ ==================================================
0x000    ``ID``            RO     see ``ID``   [31:8] 0x414651, [7:4] metal revision,
                                               [3:0] ``NUM_SLICES``
0x001    ``QUANTUM``       RW     10           [4:0] Q, the log2 of the bytes per round
0x002    ``ROUND``         RO     0            [15:0] current global round G
0x003    ``STATUS``        RO     0x4          [0] all slices initialized, [1] ``enq_ready``,
                                               [2] block empty, [3] quantum change in progress,
                                               [4] a descriptor dropped since the last read
                                               (revision 2, see `Drop flag`_)
0x004    ``ACCEPTED``      RO     0            Descriptors taken at the west port, modulo 2^32
0x005    ``ISSUED``        RO     0            Descriptors issued at the east port, modulo 2^32
0x006    ``DROPPED``       RO     0            Descriptors dropped at the ingress, modulo 2^32
0x007    ``INTAKE_STALLS`` RO     0            Cycles, modulo 2^32, with ``enq_ready`` low
                                               after initialization because a slice
                                               reported no room: its placement queue short
                                               of room, or a descriptor in its holding
                                               register
0x008    ``FLOW_COUNT``    RO     0            Count field of the flow word captured by the last
                                               flow register access
0x800+f  ``FLOW[f]``       RW     see below    Flow f (0 to 2047). Read: [31:16] last round,
                                               [15:0] reciprocal weight. Write: [15:0] sets the
                                               reciprocal weight, [31:16] ignored
======== ================= ====== ============ ==================================================

Every other address reads as 0 and ignores writes. Writes to read-only
registers are ignored. Both are acknowledged like a global register. Bits
that the table does not list read 0.

``ID``
   Bits [31:8] read 0x414651 and bits [3:0] the number of slices. Bits [7:4]
   hold the metal revision, which is 0 in the base, 1 after ECO 1, the
   first metal change, and 2 after ECO 2, which the eight-slice block alone
   takes. Each bit is wired to a tie cell in metal (see the specification,
   section Spare cells and metal revision).

   ======== ====== ============
   Revision Slices ``ID``
   ======== ====== ============
   0        8      0x4146_5108
   0        6      0x4146_5106
   1        8      0x4146_5118
   1        6      0x4146_5116
   2        8      0x4146_5128
   ======== ====== ============

``QUANTUM``
   A write takes values 6 to 24. The whole 32-bit value is compared, so a
   value below 6 is taken as 6 and one above 24 as 24. The change closes the
   intake (``enq_ready`` low), waits until every descriptor taken has been
   issued or dropped, then switches Q in every slice and moves G forward by 17
   rounds in one step. Every flow is then more than 16 rounds idle, so its
   count restarts at the new round base on its next descriptor, while its
   weight is kept. ``STATUS[3]`` is 1 while a change is in progress. When the
   write is acknowledged depends on the metal revision (see `Quantum change by
   revision`_).

``FLOW[f]``
   Each flow holds a 64-bit word: count [31:0], reciprocal weight [47:32] in
   8.8 fixed point (0x0100 is 1.0), and last round [63:48]. After reset every
   word is count 0, weight 0x0100, last round 0. A read returns weight and
   last round, and copies the count into ``FLOW_COUNT``. A write sets the
   weight and also copies the word's count, as it was before the write, into
   ``FLOW_COUNT``. For a flow with no slice, a read returns 0, a write is
   ignored, and ``FLOW_COUNT`` is set to 0.

Quantum change by revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision 0 the register port holds a ``QUANTUM`` write until the change is
complete, and acknowledges it in the cycle after G has moved. With
``deq_ready`` low the write is not acknowledged until the east port drains,
and the port serves no other access meanwhile. A reset during the change
ends it, and the write is never acknowledged.

Revision 1 acknowledges a ``QUANTUM`` write as it does a global register, 3
cycles after ``reg_req`` and never later than 6, whatever ``deq_ready`` does.
The clamped value goes to the round controller with the acknowledge, and the
change then runs as in revision 0. ``enq_ready`` is still 1 in the
acknowledge cycle, so a descriptor may be taken at the edge that ends it.
From that edge ``enq_ready`` is 0 until the cycle after the change is
complete. In revision 1:

* ``STATUS[3]`` reads 1 from the acknowledge until the change is complete,
  and ``QUANTUM`` reads return the Q in use until then. A requester that must
  know when the new Q applies polls ``STATUS`` until bit 3 is 0.
* A ``QUANTUM`` write during a change replaces the value still to be applied.
  The change still moves G by one step of 17 rounds, and switches to the
  last value written.
* A write acknowledged in the cycle in which a change completes starts a
  second change, which moves G by another 17 rounds. In an empty block a
  change completes four cycles after its acknowledge, so a second write
  presented in the cycle after that acknowledge, with ``reg_req`` held high,
  meets it. That second change completes five cycles after its own
  acknowledge, so a third write presented the same way is taken into it.
* Flow register accesses and reads of global registers are served during a
  change, within their usual limits.
* A reset during a change ends it. The value written is not applied, and Q
  returns to 10 as after any reset.

For example, with ``deq_ready`` held low and descriptors in the block, a
write of 20 is acknowledged 3 cycles after ``reg_req``. ``STATUS`` then reads
0x9 (initialized, intake closed, block not empty, change in progress) and
``QUANTUM`` keeps its old value. Once ``deq_ready`` rises and the block has
drained, Q becomes 20, G moves 17 rounds and ``STATUS`` reads 0x7.

Drop flag
~~~~~~~~~

Revision 2 adds a flag in ``STATUS[4]``, so that software that polls
``STATUS`` learns whether anything was dropped without keeping the last
``DROPPED`` value. Revisions 0 and 1 read the bit as 0.

* The flag is set at every edge at which the ingress counts a drop, which is
  exactly the edge at which ``DROPPED`` increments (a flow with no slice or
  a length of 0).
* A read of ``STATUS`` returns the flag and clears it at the edge that
  acknowledges the read (the edge after which ``reg_ack`` is 1). A drop
  counted at that same edge sets it again, so the read returns the old value
  and the next read returns 1. No drop goes unseen.
* Reset clears the flag, and it reads 0 in the first access after reset.
* A write to ``STATUS`` is ignored and leaves the flag as it is. So does
  every access to another register.
* The flag sets and clears during a quantum change and during a flow register
  access as at any other time. ``STATUS[3:0]``, ``DROPPED`` and every other
  register read as in revision 1.

For example, in an idle block after initialization a descriptor of flow
0x800 (no slice) is dropped.
``DROPPED`` reads 1, ``STATUS`` reads 0x17 and a second read of ``STATUS``
reads 0x7. If a dropped descriptor is counted at the edge that acknowledges
the first read, that read returns 0x7 and the second returns 0x17.

Register access and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flow register access enters its slice's flow-state pipeline as one operation,
in a cycle in which no descriptor of that slice enters. If such a cycle does not
come within 16 cycles, the access takes the slot by force and the descriptor
waits one cycle in a holding register. Descriptors of the same flow are ordered
against the access by the slot each one takes:

* A descriptor taken at the west port at least 24 cycles before the request
  uses the old weight and is included in the count that a read returns.
* A descriptor taken in the cycle after ``reg_ack`` or later uses the new
  weight, and is not included in the count returned.
* For a descriptor taken in between, the order is free, but it uses exactly
  one of the two weights, is charged exactly once, and a write is never lost:
  the weight read back after ``reg_ack`` is the written one.

Flow state
----------

A descriptor of length L on a flow with reciprocal weight W charges
(L x W) >> 8 normalized bytes. Before the charge, the flow's count is reset to
the round base B = R x 2^Q (modulo 2^32) if the flow has been idle for more than
16 rounds (G - last round > 16, modulo 2^16), and is raised to B if it is behind
it (compared modulo 2^32). The descriptor's round is G + min(15, (count after
charge - B) >> Q). If the count after charge lies beyond round G+15, the stored
count is set to B + 16 x 2^Q - 1. The last round is set to G. Here R is the
number of rounds since reset without wrapping, of which G is the low 16 bits,
so that B keeps rising by 2^Q at every round when G wraps.

A background scrub visits every flow in the slice in turn, using free pipeline
slots, and resets the count and last round of a flow idle for more than 16
rounds exactly as a descriptor would. It does not change the weight, and it is
not visible at the ports except through ``FLOW[f]`` reads.

The scrub visits one flow of a slice every 16 cycles, so it passes each of the
256 flows once in 4,096 cycles. A flow of a slice that receives no descriptors
(register accesses aside) therefore reads as reset (last round G and
``FLOW_COUNT`` equal to B, both as of the visit) in every ``FLOW[f]`` read that
starts 4,128 cycles or more after the advance that left it more than 16 rounds
behind G. The 32 cycles beyond the sweep cover the advance reaching the slice
and the read reaching the flow-state pipeline. Descriptors of the slice take
the slots that the scrub would use, so under load the time grows with the load
and is bounded in rounds instead. A sweep that falls behind visits in every
free slot, and one still open 4,096 rounds after it began takes its slots by
force (see the specification, section Flow-state update).

A sweep that takes its slots by force still visits one flow at least every 16
cycles, so a sweep under load ends at the latest 4,096 cycles after G is 4,096
rounds past its start. A flow that the sweep in progress has already visited
waits for the next sweep, which begins where that one ends. The sweep in
progress began no later than the round at which the flow went idle (its last
round plus 17). A flow idle under load therefore reads as reset in every
``FLOW[f]`` read that starts 4,128 cycles or more after G is 4,096 rounds past
the start of the next sweep, which comes at most 4,096 cycles after G is 4,096
rounds past the round at which the flow went idle. The testbench checks this
bound on a slice that takes one descriptor a cycle while G moves about half a
round a cycle, counting from the scrub visit that last reset the flow, when the
sweep in progress had already begun. There the bound comes to about 10,200
rounds and 25,100 cycles, and the flow is seen reset after about 8,400 rounds
and 17,800 cycles.

Full and closed FIFOs
---------------------

Each slice holds 16 FIFOs of 32 descriptors, one for each of the rounds G to
G+15. A descriptor whose round's FIFO is full or closed goes to the next later
round whose FIFO is open. A FIFO that has been full, or that a descriptor has
passed over, is closed to new descriptors until G moves past its round. When
no FIFO from the descriptor's round to G+15 is open, the descriptor and all
later descriptors of the slice wait in the placement queue, and the intake is
held (see `West input`_) until G advances. If every FIFO of every slice is
empty while such a descriptor waits, G advances by one round.

Reset
-----

There is one clock and one reset. ``rst_n`` may fall at any time and must then
stay low across at least two rising edges. It passes a two-stage synchronizer.
If it falls between edges 0 and 1, ``enq_ready``, ``deq_valid`` and ``reg_ack``
are 0 after edge 3 and stay 0 while the block is in reset. The logic behind
them is reset at edge 4, one edge later, so no transfer completes at an edge
that resets the logic behind its port. Every descriptor the block holds is then
discarded, every register returns to its reset value, G returns to 0 and Q to
10, and the counters return to 0. A fall so close to edge 1 that the
synchronizer takes it only at edge 2 moves each of these edges one later.

After ``rst_n`` rises, the block leaves reset within 4 edges. Each slice then
writes every flow word (count 0, weight 1.0, last round 0), which takes 128
cycles. ``enq_ready`` rises once every slice has finished. A global register
access made in the first cycle after reset is acknowledged normally. A flow
register access made then is held until the sweep is done, and is never
overwritten by it.

Transfers at edges 1 to 3 complete as usual. A register access acknowledged
at one of them has completed, but a descriptor taken at one of them may be
lost, and no descriptor taken before a reset is issued after it.

Scan
----

``scan_en`` high shifts all eight chains by one bit at each edge, at up to
100 MHz. Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and may invert
data. In functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.
