Phuket-AFQ release 1.5
======================

Release 1.5 puts a spare scan flip-flop in every spare group of every level,
so that a later metal change can add a register, and proves it on ECO 2: a
sticky drop flag in ``STATUS[4]``, made in the metal layers alone on the
eight-slice top on top of ECO 1, which reads as revision 2
(``phuket_afq_eco2``, ``ID`` 0x4146_5128). Every configuration is rebuilt on
the new base, and the README now has the short hand-off form, with the
other configurations' tables in the measured-results document. The RTL and
the testbench are unchanged; ECO 2's RTL and testbench changes are patches
in ``eco/eco2/``, applied after ECO 1's.

Spare flip-flops
----------------

Each group holds a tie-low, seven logic cells and now an ``SDFHx1``, the
design's own scan type: 22 in each slice, 39 at the eight-slice tops and
24 at the derivative. The groups are created after the first global
placement and before the scan stitch. The flop's D is on the group's tie
net, its clock on ``clk`` and its scan enable on ``scan_en``, and the
stitch gives it its scan input, so the tree builder balances it and every
shift passes through it. It is fixed in place only, with no dont_touch on
it or its nets (DR-29). The floorplan checks state its connections
(``spare_flops``), and each changed check was seen to fail on a group
without its flop and on a flop passed by in its chain (run 35).

The base now keeps on M2 to M5 every net that a change at the register port
can need, found by query and by logic function: the port's next-state nets,
its read decode and ``STATUS`` address, the branch of the reset that
reaches it (DR-30), the revision nets, bit 0 of the ingress's ``DROPPED``
count and the spare groups' nets. The route logs count 321 such nets at the
eight-slice and 1 GHz tops and 287 at the derivative.

The first layouts (run 35) met every check at 850 MHz but missed the hold
margin of the crosstalk bound at the 1 GHz top, 2.8 ps against 5 ps, at the
register port's address register from ``reg_addr[11]``. Every register of
the port now repairs its hold to 8 ps beyond the other paths at both grades,
which gave +11.4 ps under the bound at the 1 GHz top (run 36).

ECO 2
-----

The flag needs one register, its next-state logic and a term of the read
multiplexer. ``eco/eco2/eco.tcl`` takes the nearest free spare flop and seven
spare gates from the groups within 20 um of the register port, finds the
read decode, the ``STATUS`` address and the reset's branch by their
function, moves ``ID`` bits 4 and 5 between their tie cells, and routes only
the twenty nets whose pins change, below M6 and with every other net held
(the ECO 2 record). No cell was added, moved or removed, and 24 nets were
rerouted against the revision 0 base, under the ceiling of 28 that the
specification derives from the gate change (DR-31). The flag's new paths
keep over 70 ps of hold at FF, so no spare buffer was needed as a delay.

ECO 2's testbench patch models the flag in every ``STATUS`` expectation and
adds directed cases to the ``registers`` and ``reset`` runs (DR-32). The
ECO 2 copy passes it with 30 of 30 and 20 of 20 mutants caught, and
revision 1 and the base fail it (run 35).

Sign-off
--------

From a clean checkout of commit 6a5b62c with an empty build folder and an
empty ``HOME``, ``make signoff SIGNOFF_ARGS=--record`` built every layout,
then gave SIGNOFF PASS for all eight configurations, and the project's
checks passed on all six tops, in 11,306 s, 188 minutes (run 36):
``afq_slice`` 28 checks, ``afq_slice_1ghz`` 28, ``phuket_afq`` 29,
``phuket_afq_eco1`` 30, ``phuket_afq_eco2`` 30, ``phuket_afq6`` 29,
``phuket_afq6_eco1`` 30 and ``phuket_afq_1ghz`` 29. ``phuket_afq_eco2``'s
run includes its frozen check against the revision 0 base, its goals, its
equivalence with the ECO 2 copy's synthesis and with its RTL, and its bench
with every mutant caught. Every figure was recorded in ``runs/signoff.csv``.

The sign-off command takes ``--release`` and ``--record`` only in runs of
their own, so the release bars follow a recorded sign-off, and the eight
runs take about as long as the sign-off itself. On run 36's build, each in
a folder of its own with an empty ``HOME``, they passed on all eight
configurations, each comparing every recorded figure with run 36's:
``afq_slice`` 29 checks, ``afq_slice_1ghz`` 29 and ``phuket_afq_eco2`` 31
(run 37); ``phuket_afq`` 30, ``phuket_afq_eco1`` 31, ``phuket_afq_1ghz`` 30,
``phuket_afq6`` 30 and ``phuket_afq6_eco1`` 31 (run 38). Release 1.5 is
released.

Before and after
----------------

Sign-off's figures of run 36 against release 1.4's (run 33, whose 850 MHz
levels had run 28's layouts):

.. csv-table::
   :header: "Level", "Verdict", "Setup, SS (ps)", "Hold, FF (ps)", "Power, TT (mW)", "Static drop", "Finished cells"

   "``afq_slice``", "PASS 28 → PASS 28", "+53.6 → +50.2", "+10.6 → +9.7", "19.9 → 19.8", "0.28% → 0.28%", "18,638 → 18,558"
   "``afq_slice_1ghz``", "PASS 28 → PASS 28", "+60.5 → +54.0", "+7.5 → +10.5", "21.2 → 21.0", "0.45% → 0.33%", "17,085 → 17,098"
   "``phuket_afq``", "PASS 29 → PASS 29", "+97.6 → +75.8", "+11.2 → +10.7", "161.9 → 161.4", "1.47% → 1.46%", "8,657 → 8,791"
   "``phuket_afq_eco1``", "PASS 30 → PASS 30", "+97.6 → +75.8", "+11.2 → +10.7", "161.9 → 161.4", "1.47% → 1.46%", "8,657 → 8,791"
   "``phuket_afq_eco2``", "n/a → PASS 30", "n/a → +75.8", "n/a → +10.7", "n/a → 161.4", "n/a → 1.46%", "n/a → 8,791"
   "``phuket_afq6``", "PASS 29 → PASS 29", "+82.3 → +69.2", "+12.1 → +14.2", "122.1 → 121.6", "1.55% → 1.54%", "7,967 → 7,953"
   "``phuket_afq6_eco1``", "PASS 30 → PASS 30", "+82.3 → +69.2", "+12.1 → +14.2", "122.1 → 121.6", "1.55% → 1.54%", "7,967 → 7,953"
   "``phuket_afq_1ghz``", "PASS 29 → PASS 29", "+68.9 → +51.7", "+13.3 → +11.9", "173.0 → 172.0", "1.56% → 1.55%", "9,026 → 9,006"

The derivative's setup under the crosstalk bound fell from +29.9 to +18.6
ps and the eight-slice top's hold under it from +11.0 to +5.8 ps, both still
above their margins of 10 and 5 ps. Of release 1.4's thinnest margins at
1 GHz, the slice's hold at FF rose from +7.5 to +10.5 ps, but under the
bound it fell from +7.0 to +5.1 ps, at an SRAM write-data input; the
slice's static drop fell from 0.45% to 0.33% of the supply; and the merge
outputs' minimum budget in flat timing rose from +1.1 to +12.5 ps at SS
(+10.9 ps at FF). The measured-results document gives every level's
figures and the bound.

Make and CI
-----------

``make signoff`` builds every layout first, both ECOs included, then signs
off both slices side by side and the six tops in three lines of 5 threads
each: the eight-slice base and revision 1, the derivative and its revision
1 followed by the project's checks on every top, and the 1 GHz top followed
by ``phuket_afq_eco2`` (DR-33). ``make eco`` builds all three revised tops,
and ``make handoff`` gathers ``phuket_afq_eco2``'s views beside the others.
CI's ECO bench runs the ECO 2 copy in place of the ECO 1 copy, since its
bench carries ECO 1's cases.

Known limits and open items
---------------------------

* Thinnest margins (run 36): hold under the crosstalk bound at the
  eight-slice top and in its flat timing (+5.8 ps against 5 ps, the scan hop
  from ``u_reg_port.reg_rdata[12]`` into ``u_ingress.dropped_count[4]``), and
  in the 1 GHz slice and its flat timing (+5.1 and +5.0 ps, SRAM write data
  into ``u_fifo_mem3``); the derivative's setup under the bound (+18.6 ps
  against 10 ps); the merge outputs' minimum budget in flat timing (+8.9 ps
  at eight slices and +8.8 ps at six at FF, +10.9 ps at 1 GHz).
* A metal change still reaches only nets that the base keeps below M6. The
  list is what a change at the register port can need; a change elsewhere
  may meet a net with wire on M6 or above, which the ECO scripts refuse.
* ECO 2's testbench cannot clear the flag during a flow access, because the
  port serves one access at a time, and only one drop can be counted inside
  a quantum change, because the intake is closed then. Sign-off's draws hold
  one mutant of the flag's logic; seven more written by hand were caught.
* Every open item of release 1.3 stands for both grades: the two mutants
  that sign-off's draws count as survivors, the forced scrub visits checked
  only by their spacing, glitch noise and the derivative's trunk coupling
  not extracted, capture with ``scan_en`` switching at speed timed only by
  the layout's constraints, and the SRAM macros' typical-only view.
* The derivative and the 1 GHz grade carry the spare flops but take no
  ECO 2.
