Phuket-AFQ release 1.3
======================

Release 1.3 gives every level of the block a base that a metal-only change
can serve, and makes the first such change. Every level carries groups of
spare cells, and both tops carry a metal revision in ``ID`` bits [7:4]. The
base, revision 0, is the design of commit 261c5bb at all three levels. ECO 1,
revision 1, is made on both tops in the metal layers alone: a ``QUANTUM``
write is acknowledged within 6 cycles like any global register, whatever
the transmit engine does with ``deq_ready``, and the change of Q runs on
behind the acknowledge. Both tops are handed over at revision 1
(``phuket_afq_eco1`` and ``phuket_afq6_eco1``), beside their bases. The RTL
is that of commit 7d0b471 but for the revision's wrapper; ECO 1's RTL and
testbench changes exist only as patches in ``eco/eco1/``.

Spare cells and the metal revision
----------------------------------

The specification's section Spare cells and metal revision derives the
groups of each level, and the integration notes say how a metal change is
made and how software reads the revision.

* A group is a tie-low and seven logic cells (inverter, buffer, NAND2,
  NOR2, AO21, OA21, XOR2), fixed, kept from repair, inputs on the group's
  tie net and outputs open. There is no spare flip-flop.
* Every point of a level's standard-cell area lies within 20 um of a
  group: 22 groups in the slice (1.0% of its cells), 39 in the eight-slice
  top (3.6%) and 24 in the derivative (2.4%). At a top the rule covers the
  spine and the end margins, and the grid keeps off the spine's centre row
  and the row below it for the clock tree.
* Each top has at least two groups within 20 um of the register port's
  state register (three at both), one of them placed there for the purpose.
* ``afq_revision`` holds a tie-high and a tie-low cell for each of the four
  revision bits, kept through synthesis and placed beside the ID read
  logic. The base connects each bit to its tie-low.
* The floorplan checks hold each level to the specification's count, mix,
  grid, ties, fixed status and reach, and a netlist check traces each
  revision bit to its ID register; each was seen failing on a layout or
  netlist without the cells.

Three changes to the base came from its first sign-off and checks (design
review C-5 to C-7): a BUFx4 on every slice output, 8 ps more hold margin
in the slice's repair for the SRAMs' inputs, and the register port's
next-state nets routed below M6 with a group of its own beside the port.

ECO 1
-----

* ``make eco`` applies ``eco/eco1/rtl.patch`` and ``tb.patch`` to a copy of
  the sources under ``build/eco1/``, synthesizes the copy as the reference
  of the equivalence check, and builds both revised tops from their routed
  bases by ``eco/eco1/eco.tcl``.
* The script finds the register port's registers, the revision cells and
  the nearest free spare group by query. It takes the group's inverter,
  AO21 and OA21 for the state register's next state, moves ID bit 4 to its
  tie-high, and routes the nine nets whose pins change below M6 with every
  other net held.
* Both revised tops: 0 cells added, removed, resized or moved, 9 nets
  rerouted, M6 to M9 unchanged.
* The revised tops' sign-off configurations include each top's locked
  limits and bump file unchanged, name the patched copy and its synthesis,
  and carry a ``[frozen]`` table against the base's routed database with
  the change's own targets.
* The testbench patch updates the ``QUANTUM`` runs and adds runs in which
  ``deq_ready`` is held low for 10,000 cycles with descriptors in the
  block: the write is acknowledged within 6 cycles, ``STATUS[3]`` reads 1,
  and Q switches and G moves by 17 once the east port drains. Two writes
  fall in one change, a write meets the completion cycle, a reset and a
  flow access fall in a change, and ``ID`` reads revision 1. The base with
  the testbench patch alone fails 10 of the 12 runs, its ``QUANTUM`` write
  acknowledged after 9 cycles even in an empty block and its ``ID`` at
  revision 0 (``runs/028_base_with_eco1_bench.txt``). The patched copy
  passes every run at eight and six slices, with mutants 30/30 and 20/20
  at eight slices and 29/30 and 20/20 at six (run 28).

Open items of 1.2
-----------------

* Slice mutant 108: ``tests/proofs/mutant_take_desc`` holds two proofs on
  the RTL with SymbiYosys, an induction over the flow-state pipeline with
  per-stage valid invariants and a one-step comparison of the FIFO
  manager, and the argument that joins them at the slice's ports. The
  set-up was seen failing on a killed mutant. The joining step is argued,
  not proved, and sign-off's draw still counts the mutant as a survivor.
* The read-ahead tests reach each place's bound, 18, 14 and 10 at six
  slices and 22, 18, 14 and 10 at eight, and a bound one lower fails at
  both.

Sign-off
--------

From a clean checkout of commit 261c5bb with an empty build folder and an
empty ``HOME``, ``make signoff`` rebuilt the slice and both tops to GDS,
built both revised tops, ran the sign-off command on the slice, each top
and each revised top, and then the project's own checks on all four tops,
in 230 minutes (run 28). The release bars then passed on all
five levels (run 29).

================================== =============== ================ ================ =================== ====================
Figure                             ``afq_slice``   ``phuket_afq``   ``phuket_afq6``  ``phuket_afq_eco1`` ``phuket_afq6_eco1``
================================== =============== ================ ================ =================== ====================
Verdict (run 28)                   PASS, 28 checks PASS, 29 checks  PASS, 29 checks  PASS, 30 checks     PASS, 30 checks
Verdict with release bars (run 29) PASS, 29 checks PASS, 30 checks  PASS, 30 checks  PASS, 31 checks     PASS, 31 checks
Setup, func, SS                    +53.6 ps        +97.6 ps         +82.3 ps         +97.6 ps            +82.3 ps
Hold, FF                           +10.6 ps        +11.2 ps         +12.1 ps         +11.2 ps            +12.1 ps
Setup, shift, SS                   +848.0 ps       +480.8 ps        +500.9 ps        +480.8 ps           +500.9 ps
Flat setup / hold                                  +37.1 / +11.3 ps +37.1 / +11.3 ps +37.1 / +11.3 ps    +37.1 / +11.3 ps
Crosstalk bound, setup             +29.9 ps        +49.6 ps         +60.3 ps         +49.6 ps            +60.3 ps
Crosstalk bound, hold              +9.7 ps         +11.0 ps         +9.8 ps          +11.0 ps            +9.7 ps
Static drop, worst rail            0.28%           1.47%            1.55%            1.47%               1.55%
Power at TT (estimate)             19.9 mW         161.9 mW         122.1 mW         161.9 mW            122.1 mW
Cells, finished layout             18,638          8,657            7,967            8,657               7,967
Spare groups                       22              39               24               39, 1 used          24, 1 used
Mutants caught                     30/30, 19/20    30/30, 20/20     29/30, 20/20     30/30, 20/20        29/30, 20/20
================================== =============== ================ ================ =================== ====================

The throughput is 850.3 million descriptors a second at every top, and the
west-to-east latency 16 cycles at eight slices and 15 at six. Run 28's
record compares every figure with release 1.2 and gives the cause of each
change.

Hand-off
--------

``make handoff`` builds and gathers the views of the slice, both tops and
both revised tops: GDS, LEF, Liberty at SS, TT and FF, the routed netlist,
SPEF at both corners and the SDC of both modes. A revised top's views carry
its revised name but hold the base's cell name, so they take the base's
place in the chip (integration notes, Metal revisions). On run 28's build,
with an empty ``HOME``, it first built the tops' views and then stopped at
the first revised top, whose constraints it did not build; with that rule
fixed (commit 522dddc) it gathered all five levels' views in 69 s.

Known limits and open items
---------------------------

* Sign-off's draws count slice mutant 108 and the derivative's mutant 22 as
  survivors, though 22 is proved equivalent and 108 proved in two parts.
* The forced scrub visits are checked only by their spacing at
  ``enq_ready``.
* The coupling of the derivative's clock trunk into the slice below it is
  estimated, not extracted. Glitch noise is analysed by no tool here, and
  the crosstalk bound leaves out neighbours with faster edges than the
  victim's.
* The SRAM macros have a typical Liberty view only and no layout, so every
  figure that rests on them is an estimate. ASAP7 has no antenna rules and
  no LVS deck.
* Capture with ``scan_en`` switching at the functional clock is timed only
  by the layout's own constraints.
* A metal change can reroute only nets that have no wire on M6 or above:
  the register port's next-state nets and the revision's nets are kept
  below M6, others are not. There is no spare flip-flop.
* The thinnest margins are the slices' ``mrg_e_*`` minimum budget (+7.4 ps at eight slices, +11.3 ps at six) and the hold under the crosstalk bound (+9.7 ps in the slice and in flat timing, against 5 ps).
