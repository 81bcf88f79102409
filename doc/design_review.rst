Design review
=============

The plan was reviewed against the requirements before any RTL was written,
by reading only, in three passes: normal operation, limits and mode changes,
and budgets. A second reading of the plan found five more cases (R2-1 to R2-5).
The changes made while the RTL was written (C-1 to C-4) were put through the
same review. DR-14 to DR-17 came from release 1.0's open items and the
crosstalk bound of release 1.1, and DR-18 to DR-21 from the plan of the
six-slice derivative. DR-22 to DR-25 came from the plan of the spare cells,
the metal revision and ECO 1, and C-5 to C-7 from their first sign-off and
checks. DR-26 to DR-28 came from the plan of the 1 GHz speed grade, and DR-29 to
DR-33 from the plan of the spare flip-flops and ECO 2. Each row gives the case that failed, the fix, and the testbench run
(``+test=NAME``) or flow step that covers it.

Findings on the plan
--------------------

======= ======== ================================================ ================================================ ==================================
ID      Severity Failing case                                     Fix or reason                                    Covered by
======= ======== ================================================ ================================================ ==================================
DR-01   High     Flow f enters U1 at cycles t and t+3. The U4     U5 holds the written word one more cycle, and    ``same_flow`` (distances 0 to 4,
                 write of the first and the read of the second    U2 forwards the whole word from the nearest of   on the macro model that returns
                 fall on one edge, so the second reads X or the   U3, U4 and U5                                    X or a wrong word)
                 old count
DR-02   High     G = 40. A is raised to base 40 in U3, the        U4 computes the offset from the base and Q that  ``advance``
                 advance lands, and U4 computes offset -1, which  U3 used. A round below the slice's G is filed
                 wraps to 15, so A leaves after B of its own flow at offset 0
DR-03   High     One bulk flow filed at offset 15 every round     The count is clamped to the last byte of round   ``ring``
                 leads the base by more than 2^31 after about     G+15. Q is limited to 6 to 24
                 45,700 rounds, and the modular max then reads
                 it as behind
DR-04   High     Offset 15 fills and closes while descriptors of  In-order placement queue of 16 after U4, and     ``ring``
                 the flow sit in U1 to U4 and in the chain, and   the intake closes while its free entries are
                 the loop cannot stall                            fewer than what may still arrive (14)
DR-05   High     With every slice input registered, each merge    The merge compare runs from the ``mrg_w_*``      ``latency`` (limit 17, measured 16)
                 hop costs two registers and slice 0 takes 18     pins into the ``mrg_e_*`` register, and the
                 cycles                                           enqueue register drives ``enq_e_*`` directly
DR-06   High     G moves one round per report round trip, so the  Each slice presents its earliest non-empty       ``workload`` (850 per us),
                 east port idles at every advance and sparse      FIFO whatever its round. Reports are 16-bit      ``sparse``
                 rounds fall to 11 M/s                            masks and G jumps to the earliest occupied round
DR-07   Medium   A weight write one slot ahead of a descriptor    The whole word, weight included, is forwarded,   ``same_flow``, ``registers``
                 of the same flow is undone by the descriptor's   and the weight is selected before the
                 U4 write                                         multiplier. The interface states the outcome
DR-08   Medium   A weight write in the first cycle after reset    Each slice raises ``init_done`` after its sweep, ``reset``
                 is overwritten by the initial sweep              and the top holds intake and flow accesses
                                                                  until every slice has done so
DR-09   Medium   Ungated macros draw about 316 mW in all, and     The wrapper gates both macro clocks. The IR      Sign-off power and drop at both
                 one feed point would drop 5.6% at the top        budget is split 0.5% slice and 2.5% top, and     levels (``power``, ``ir``)
                                                                  the top is fed at a stated bump array
DR-10   Medium   A flow at W = 16.0, 64 bytes and Q = 6 files     None to the structure. The stall lasts until the ``ring``
                 every descriptor at offset 15, and the 33rd      next advance, the interface states it, and
                 stops the whole intake                           ``INTAKE_STALLS`` counts it
DR-11   Low      The 16-bit last round aliases after 2^16 idle    The scrub visits every flow in a bounded time    ``idle``
                 rounds, and a stale count reads as ahead         and resets idle ones
DR-12   Low      The die height of 196 um did not add up from     North and south margins of 5 um are stated       ``make check-top-floorplan``
                 the slice height and the spine
DR-13   None     ``rst_n`` reaches the flops two edges late, so   No change. The interface states the delay        ``reset``
                 descriptors taken in between are lost
DR-14   Low      Slice 3 has read three round G+1 descriptors     No change to the RTL. The interface bounds the   ``ring`` (reaches 10 of 10 at
                 ahead into its head buffer, and seven more are   read-ahead at three and adds what the merge      slices 3 and 7), ``advance``,
                 on their way to the stalled east port, when a    path holds (19 - 4k at place k of a row). The    ``fairness``
                 round G descriptor of the slice is filed. All    testbench checks the bound on every descriptor
                 ten are issued first, though the interface said  whose round it knows
                 that a slice serves its rounds in order
DR-15   High     Every timing figure grounds the couplings, 46%   The crosstalk bound: each level and flat timing  ``make coupling-bound`` (runs 17
                 of the wire capacitance. With every neighbour    with the couplings counted twice for setup at    to 19), ``make coupling-bound-bad``
                 switching against it, the slice's merge compare  SS and not at all for hold at FF, in ``make
                 kept 0.1 ps of setup and flat timing 12.1 ps     checks``, failing on negative slack
                 (run 17)
DR-16   Medium   Under the bound the slice left less than the     Twice the spacing on every top net spanning 40   ``make coupling-bound`` (run 19:
                 10 ps margin, and the spine's and the row ends'  um or more. The slice repairs setup at global    slice +30.1, top +28.8, flat
                 nets lost 49 to 218 ps to their neighbours       routing to 30 ps and spaces its late nets        +28.8 ps)
DR-17   Medium   111 slice inputs took edges slower than the      The slice's views limit every input but ``clk``  Sign-off ``electrical`` at the
                 router's noise threshold of 118 ps at SS, up to  to 118 ps, so the top's design repair sharpens   top (run 19), slowest edge
                 189 ps, where a quiet net is most open to        those nets and sign-off holds them to it         103.4 ps (run 18)
                 glitches, which no tool here analyses
DR-18   High     The floorplan check failed any outline outside   The derivative's outline is about 2.0:1, stated  ``make check-top6-floorplan``
                 2.3 to 2.7:1, so six slices in rows of three     in the specification's derivative section, and   (1.98:1, run 22),
                 (377.30 x 190.62 um, 1.98:1) would fail. 2.5:1   the floorplan check reads each configuration's   ``make check-top6-floorplan-bad``
                 at this width needs a die lower than the two     figures from the specification's outline table   (a 2.5:1 outline fails), and
                 rows, or end margins of about 50 um that hold                                                     ``make check-top-floorplan`` on the
                 nothing                                                                                           eight-slice top unchanged
DR-19   Medium   The testbench fixed ``NUM_SLICES`` at 8 and      ``NUM_SLICES`` is a testbench parameter that     ``bench`` of ``phuket_afq6``, every
                 named flows of slices 6 and 7 in ring, sparse,   picks the design, and those runs take slices     run at six slices (runs 23 and 24),
                 idle and reset. At six slices the ingress drops  ``NUM_SLICES`` - 2 and ``NUM_SLICES`` - 1.       and the eight-slice runs unchanged
                 them, and sparse waits for them without a        Every wait has a time-out                        (same logs but for the end line)
                 time-out
DR-20   Medium   The interface gave the place k as the slice      The interface states the figures for a row of    ``ring``, ``advance``,
                 number modulo 4, the read-ahead bound as         R slices: place k = slice mod R, R - k hops,     ``fairness`` and ``latency`` at
                 22 - 4k and the latency as 16 edges. At six      bound 4(R - k) + 6, latency 12 + R edges         six slices; the eight-slice
                 slices slice 3 heads the lower row and can run                                                    formulas fail there
                 18 ahead, and the latency is 15
DR-21   Low      A spine of 29.4 um rounds up to 109 rows,        The spine is 108 rows, 29.16 um: 377.30 x        Sign-off's ``die_area_um2`` goal on
                 a die 190.89 um high and 72,022 um2, over the    190.62 um, 71,920 um2                            ``phuket_afq6`` (runs 23 and 24),
                 goal of 72,000 um2                                                                                the floorplan check's spine limit
DR-22   High     A spare flip-flop with its clock tied is an      The groups hold no flip-flop, since ECO 1 adds   The base build of all three levels
                 unclocked register, which stops the tree and     no register. Every spare is a combinational cell through routing and sign-off (runs
                 route stages' constraint checks and fails the    with its inputs on its group's tie-low and its   28 and 29), the clock checks and
                 clock and chain checks; made dont_touch, it      output open, fixed and dont_touch                the floorplan checks' chain cover
                 stops the tree builder
DR-23   Medium   Synthesis removes a tie-high that drives         The eight revision cells are dont_touch in       ``make check-revision`` on both
                 nothing, and placement repair took out three of  synthesis and from the first placement stage on, tops' netlists (and its bad case
                 the eight cells, merging tie cells whose loads a and are placed in pairs beside the read logic    without the cells), the floorplan
                 neighbour serves, so ECO 1 would need a new cell and fixed                                        checks' ``revision_cells`` rule,
                 for ID bit 4                                                                                      ``registers`` reading ID at
                                                                                                                   revision 0 and 1
DR-24   Medium   An incremental reroute moves neighbouring wires: The frozen layers are M6 to M9 and their vias.   Sign-off's frozen check and
                 with every other net dont_touch, four neighbours The ECO script routes only the nine changed      ``nets_rerouted`` goal on both
                 of the spare group moved and one gained wire on  nets, on M2 to M5, with every other net's wire   revised tops (runs 26, 28, 29), the
                 M6, which the frozen check's layers forbid       fixed for the route, and stops if a changed net  clock checks on both revised tops
                                                                  had wire on M6 or above. The base routes the
                                                                  register port's next-state nets and the
                                                                  revision's nets on M2 to M5 (C-7)
DR-25   Low      A group within 20 um of every point of a top's   At a top the rule covers the spine and the end   The floorplan checks' spare rules
                 core cannot hold inside the slices, and a grid   margins, and the grid keeps off the centre row   (count, mix, grid, ties, fixed,
                 line on the spine's centre row meets the tree's  and the row below. Counts follow from the grid:  reach, centre rows, register port)
                 branch cells                                     39 groups (3.6%) and 24 (2.4%), and 22 in the    on all three levels
                                                                  slice (1.0%)
DR-26   Medium   The gap at 1 GHz was sized from plain slack (139 The gap is stated under the bound at every level make checks' crosstalk bound on
                 ps flat, 78 ps top). The crosstalk bound must    (specification, 1 GHz speed grade). The 1 GHz    afq_slice_1ghz, phuket_afq_1ghz
                 keep 10 ps of setup, and under it run 28 reads   top repairs setup 30 ps beyond need on its       and flat at 10 ps setup and 5 ps
                 +29.9, +49.6 and +29.9 ps, so the slice, the top global routes and spaces nets of 10 um or more   hold (runs 31 and 33)
                 and flat timing need about 156, 136 and 156 ps.  on paths under 60 ps of slack, which took it
                 At the top 48 ps of the gap is coupling on the   from +4.2 to +43.8 ps under the bound (runs 30
                 final merge's own paths                          and 31)
DR-27   Medium   The plan put a third of the flat miss on a 45 ps The claim is dropped. No useful skew is used:    Sign-off's clocks check on
                 launch-to-capture difference in the slice's tree the compare's cells are made faster instead      afq_slice_1ghz (runs 31 and 33)
                 and proposed balancing it or skewing within the  (SLVT in repair), and the specification states   and the flat worst paths of the
                 100 ps budget. The reconvergence credit takes    the port-register window as the limit on skew    1 GHz grade (run 33)
                 back 38 ps of it, and the skid and output        for the mrg_w_* capture registers and the output
                 registers are port-path registers, which         registers
                 sign-off holds to 5% of the period or 30 ps of
                 the mean
DR-28   Low      The proposed slice limits took each SRAM at 2.4  The locked 1 GHz slice limits take each SRAM at  signoff validate on the locked
                 mW for the drop, scaled with the clock, where    2 mW. The SRAMs' own Liberty power scales with   file, and the power and ir checks
                 the requirements and the specification take 2 mW the workload's clock in the power check          of afq_slice_1ghz (runs 31 and 33)
                 (and 2.0 x 1000/850 is 2.35)
DR-29   High     The groups were placed after the scan stitch and Groups are created after the first global        The base build of every level
                 every input of a spare was tied, so a spare scan placement and before the stitch. The flop's D is through routing (run 35), the
                 flop would have had D, SE and SI tied and its    on the tie net, CLK on the clock net, SE on      clock checks, the floorplan
                 clock open, outside every chain. Kept from       ``scan_en`` and SI from the stitch. It is fixed  checks' chain cover and
                 change like the other spares, it would have      in place only, and the spare check states its    ``spare_flops`` rule, and scan
                 stopped the tree builder and hold repair on its  connections                                      shift through every chain (run 36)
                 scan hops, and with SE tied it would break its
                 chain in shift
DR-30   Medium   The flag's next state carries the port's reset,  The reset's branch at the port, found by its     The route log's count of kept nets
                 a buffered net along the spine. ECO 2 puts a new function, joins the nets kept on M2 to M5, with  and ECO 2's stop on M6 wire (run
                 pin on its branch at the register port, which is the read decode, the ``STATUS`` address, bit 0   35), and sign-off's frozen check
                 routed again whole, and the base kept only the   of ``DROPPED`` and the spare groups' nets        of ``phuket_afq_eco2`` (run 36)
                 port's D nets and the revision nets below M6
DR-31   Medium   ECO 2's frozen start is the revision 0 base, but The ceiling is ECO 1's nine nets and ECO 2's     Sign-off's goals and frozen checks
                 it runs on revision 1, so the comparison counts  own, at most 21 (23 with the STATUS address in   of ``phuket_afq_eco2`` (runs 36, 40)
                 ECO 1's nine nets as well, and a ceiling from    two nets), less the two of ``ID`` bit 4 that
                 ECO 2's own change would fail a correct result   both change: 28, or 30 (specification, ECO 2).
                                                                  The change report lists ECO 2's nets against
                                                                  revision 1
DR-32   Medium   The locked bench ends every run with a read of   ECO 2's testbench patch models the flag in every ECO 2's bench in CI and at sign-
                 ``STATUS`` expecting 0x7, and four runs drop     ``STATUS`` expectation, and its directed cases   off, and the base and revision 1
                 descriptors first, so on revision 2 each would   go into the ``registers`` and ``reset`` runs     failing it (run 35)
                 read 0x17. The design file already lists twelve
                 runs, the sign-off's most
DR-33   Low      Signing off ECO 2 after the eight-slice line's   Every layout is built before the sign-off lines, ``make signoff``'s time (run 36)
                 two tops would make that line about 196 minutes  and ECO 2 is signed off on the 1 GHz top's line. and CI's time
                 and the whole run about 270. One more top bench  CI's ECO bench runs ECO 2's copy, whose bench
                 in CI would take it past 20 minutes              carries ECO 1's cases, in place of ECO 1's
======= ======== ================================================ ================================================ ==================================

Second reading
--------------

======= ======== ================================================ ================================================ ==================================
ID      Severity Failing case                                     Fix or reason                                    Covered by
======= ======== ================================================ ================================================ ==================================
R2-1    High     G advances from 4 to 6. Reports made before the  The round bit is replaced by a toggle that flips ``advance`` (advances by 1 to 8)
                 advance still show round bit 0 with offset 0     at every advance, in the controller and in each
                 empty, so the controller advances again to 8,    slice. The controller acts only when every
                 10 and 12 while round 6 holds descriptors        report carries its own toggle
R2-2    High     A closed FIFO drains without a rotation while    Each report carries a blocked bit. With every    ``ring``
                 its flow waits in the placement queue, every     FIFO empty and a slice blocked, G advances by
                 FIFO is then empty and nothing ever advances G   one, which opens a FIFO at offset 15
R2-3    Medium   A round G+15 descriptor at the front of one row  Each stage sends east the earliest round waiting ``fairness``, ``random``
                 holds a new round-G descriptor behind it while   at or west of it, and the next stage judges the
                 the other row issues up to 1,792 later-round     west path by that, so the blocked path moves
                 descriptors                                      first
R2-4    High     A write of Q during traffic moves the base, and  A write of ``QUANTUM`` closes the intake, waits  ``registers``
                 a flow's next descriptor lands at offset 0       until the block is empty, then switches Q and
                 ahead of its earlier one at round 110            moves G by 17 in one step, so every count
                                                                  restarts at the new base
R2-5    Medium   A slice that takes a descriptor every cycle      A waiting flow access takes a slot by force      ``registers``
                 never offers a free slot, so a flow access is    after 16 cycles, and the descriptor it displaces
                 never acknowledged                               waits in a holding register
======= ======== ================================================ ================================================ ==================================

Changes to the plan
-------------------

======= ======== ================================================ ================================================ ==================================
ID      Severity Failing case                                     Fix or reason                                    Covered by
======= ======== ================================================ ================================================ ==================================
C-1     Medium   A ready on every enqueue hop, registered on both Intake is controlled at one point. Slices report ``ring``, ``workload``
                 sides, arrives two cycles late, so each hop      room in the round report, and the top closes
                 would need a skid buffer of three descriptors    ``enq_ready``. The queue threshold covers the
                                                                  whole chain
C-2     Medium   The merge chain stalls from ``deq_ready`` back   Each hop is a push with a four-entry skid        ``workload``, ``random``
                 through four slices. With a registered ready on  buffer at the receiver, bypassed when empty,
                 both sides of the hop, two descriptors are       and a ready that falls while fewer than three
                 already on the way when it falls                 entries are free. An assertion guards overflow
C-3     High     With Q below 16, a base taken from the 16-bit G  The flow-state pipeline counts the wraps of G    ``idle``
                 falls by 2^(16+Q) when G wraps, and every active and takes the base from the full round count
                 flow jumps to offset 15 or to round 0
C-4     Low      The plan's merge waits while its earlier side    Each merge takes the other side when the         ``workload``
                 has no front entry yet, which leaves the east    preferred one has nothing ready
                 port idle behind a descriptor on its way
C-5     Medium   With the spares in place the slice's input       Every slice output is buffered by a BUFx4, the   Sign-off's electrical check on
                 wiring moved, and the merge hops' slew at the    driver that the slice's constraints take for     every top (runs 28 and 29)
                 next slice's ``mrg_w_prio[6]`` rose from 103 to  each input. The slew is 99 ps
                 120 ps against a limit of 118 ps at both tops
                 (run 25)
C-6     Medium   In the slice's layout with spares the SRAMs'     The layout's repair gives the SRAMs' inputs 8 ps ``make checks``' crosstalk bound
                 write buses lost 6.9 ps of hold to neighbours    of hold margin beyond the other paths' 10 ps, by on all three levels (runs 28 and
                 switching the same way, and the slice's hold     a hold uncertainty on the macros' clock pins     29)
                 under the crosstalk bound was 2.8 ps against 5
                 ps (run 27)
C-7     Medium   Counted at the grid's points, the derivative had Groups are counted as placed, within 17 um, and  The floorplan checks'
                 two groups near the state register, but one      one of its own goes beside the register for each ``spare_register_port`` rule on
                 stood 20.5 um away once placed; and its quantum  short of two. The base routes the port's next-   both tops; the ECO script's stop
                 request's next-state net had 30 um on M6, which  state nets and the revision's nets on M2 to M5   on M6 wire and sign-off's frozen
                 ECO 1 would have rerouted (run 27)                                                                check (runs 28 and 29)
======= ======== ================================================ ================================================ ==================================
