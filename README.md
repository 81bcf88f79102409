# Phuket-AFQ

Phuket-AFQ is the approximate fair-queuing transmit scheduler of one 400G NIC
egress port. It takes one 64-bit transmit descriptor a cycle from the queue
manager, charges it to its flow by length times a per-flow reciprocal weight,
files it in one of 16 calendar FIFOs by finish round, and issues descriptors
to the transmit engine in round order at one a cycle. It is built in ASAP7 at
850 MHz as eight identical hardened slices (`afq_slice`, 256 flows and six
SRAM macros each) and a top level (`phuket_afq`) with the ingress, the round
controller, the final merge and the register port. A six-slice derivative,
`phuket_afq6` (1,536 flows), is built from the same sources and the same
hardened slice. Every level carries spare cells, and both tops carry a
metal revision in `ID` bits [7:4]. Both tops are handed over at revision 1,
`phuket_afq_eco1` and `phuket_afq6_eco1`: ECO 1, made in the metal layers
of the signed-off base alone, acknowledges a `QUANTUM` write like any
global register. A 1 GHz speed grade of the eight-slice block,
`phuket_afq_1ghz` over eight copies of `afq_slice_1ghz`, is built from the
same sources at revision 1 in the same outline, for a NIC whose egress
logic runs on a 1 GHz core clock.

![Finished top level without its wires: eight slices in two rows, the lower row mirrored, the spine between them with two lines of spare groups (green), the end margins' groups, and the revision's tie cells (yellow labels) beside the register port](runs/phuket_afq.png)

![Finished six-slice derivative without its wires: two rows of three slices, one line of spare groups along the spine, the end margins' groups and the revision's tie cells](runs/phuket_afq6.png)

![Finished slice without its wires: six SRAM macros along the north edge, two lines of eight spare groups in the logic below them and two groups in each channel between SRAMs](runs/afq_slice.png)

## Status

Release 1.4 is signed off at commit `a91aa6e`: release 1.3's five levels
unchanged and the 1 GHz grade's two. From a clean checkout of `1a03707`
with an empty build folder, `make signoff SIGNOFF_ARGS=--record` rebuilt
all seven configurations and gave SIGNOFF PASS for `afq_slice` (28 checks
passed), `phuket_afq` (29), `phuket_afq6` (29), `phuket_afq_eco1` (30),
`phuket_afq6_eco1` (30) and `afq_slice_1ghz` (28); `phuket_afq_1ghz` failed
only `power`, `ir` and `levels`, because its configuration named the
slice's report folder instead of its report file. With that one line fixed
in `a91aa6e`, its whole sign-off on the same build passed (29). The
project's own checks passed on all five tops (run 33). `signoff run
--release` then passed on both 1 GHz levels, 29 and 30 checks (run 34).
Every 850 MHz level's final DEF and GDS have run 28's SHA-256, so release
1.3's sign-off and release bars (runs 28 and 29) stand for them.
`signoff/pending` is empty. Figures below come from those runs, numbered as
in [runs/README.rst](runs/README.rst). Commits after `a91aa6e` change
records and documents, and make a sign-off run again once where the
sign-off command failed to start one of its own benches (Building and
testing); no build input changed.

The eight-slice block at revision 1 is the main product. The RTL is frozen
at commit `7d0b471` but for the metal revision's wrapper (`afq_revision`),
and takes `NUM_SLICES` from 6 to 8. ECO 1's RTL and testbench changes exist
only as patches in `eco/eco1/`. The eight-slice design holds 129,888 cells
as synthesized (15,474 in each slice and 6,096 at the top) and 157,761 in
the finished layout without taps and fill (18,638 a slice, 8,657 at the
top), spare cells included. The slice is 111.94 x 75.60 um (8,463 um2) and
the die 499.61 x 200.07 um (99,957 um2), within the outline goals of 8,500
and 100,000 um2. The requirements estimate about 22,000 cells a slice,
12,000 at the top and 188,000 in all. The design as written is smaller:
`NUM_SLICES` is 8, the largest count accepted and the nearest to that
total, and no logic was added to reach a size.

### Eight-slice block, `phuket_afq`

Revision 1 (`phuket_afq_eco1`). Every figure of this table is the same for
its base, revision 0 (`phuket_afq`), in run 28.

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 850 MHz, setup at SS | 1.176 ns | slice +53.6 ps, top +97.6 ps, flat +37.1 ps | 28 |
| Hold at FF | 0 ps | slice +10.6 ps, top +11.2 ps, flat +11.3 ps | 28 |
| Crosstalk bound (couplings x2 for setup at SS, x0 for hold at FF) | 10 ps setup, 5 ps hold (specification, Timing) | setup slice +29.9, top +49.6, flat +29.9 ps; hold +9.7, +11.0, +9.7 ps | 28 (`make checks`) |
| Scan shift at 100 MHz, setup at SS | 10 ns | slice +848 ps, top +481 ps, flat +473.5 ps | 28 |
| Uncertainty | 35 ps setup, 8 ps hold | applied in every mode | 28 (`sdc`) |
| West, east and register port delays | 530, 470, 600 ps | met at SS and FF | 28 (`slack`) |
| Slice utilization | 54% | 54.5% (routed) | 28 (`make checks`) |
| Channels between slices | at most 12 um | 10.36 to 10.41 um | 28 (`make checks`) |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | 28 (`routing`) |
| SLVT share of cells | at most 25% | 0% at both levels | 28 (`make checks`) |
| Clock skew across both levels | at most 100 ps | 21.1 ps at SS | 28 (`make checks`) |
| Insertion delay | at most 595 ps | 342 ps at SS | 28 (`make checks`) |
| H-tree tap arrivals at SS | within 25 ps | 2.5 ps | 28 (`make checks`) |
| Hold buffers | under 10% of cell area | slice 3.7%, top 1.8% | 28 (`make checks`) |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.28% + 1.47% = 1.75% (estimate), 50 um bump array | 28 |
| West-to-east latency | at most 17 cycles | 16 | 28 (`bench`, `test=latency`) |
| Throughput | 850 M descriptors/s | 850.3 | 28 (`bench`, `test=workload`) |
| Size | about 188,000 cells | 129,888 synthesized, 157,761 finished | 28 |

### Six-slice derivative, `phuket_afq6`

The same slice, six of them in two rows of three (1,536 flows, 36 SRAM
macros), with the eight-slice top's targets and an outline of at most
72,000 um2. It holds 98,736 cells as synthesized (5,892 at the top) and
119,795 in the finished layout (7,967 at the top). The table gives
revision 1 (`phuket_afq6_eco1`); its base (`phuket_afq6`) has the same
figures but for the top's hold under the crosstalk bound, +9.8 ps, and the
top's synthesis, 5,892 cells (run 28).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 850 MHz, setup at SS | 1.176 ns | top +82.3 ps, flat +37.1 ps | 28 |
| Hold at FF | 0 ps | top +12.1 ps, flat +11.3 ps | 28 |
| Crosstalk bound | 10 ps setup, 5 ps hold | setup top +60.3, flat +29.9 ps; hold +9.7, +9.7 ps | 28 (`make checks`) |
| Scan shift at 100 MHz, setup at SS | 10 ns | top +501 ps, flat +501.7 ps | 28 |
| Port delays, uncertainty, layers | as the eight-slice top | met | 28 (`slack`, `sdc`, `routing`) |
| Outline | at most 72,000 um2 | 377.30 x 190.62 um, 71,921 um2 (1.98:1) | 28 (`goals`, `make checks`) |
| Channels between slices | at most 12 um | 10.36 to 10.41 um | 28 (`make checks`) |
| SLVT share of cells | at most 25% | 0% | 28 (`make checks`) |
| Clock skew across both levels | at most 100 ps | 19.9 ps at SS | 28 (`make checks`) |
| Insertion delay | at most 595 ps | 319 ps at SS | 28 (`make checks`) |
| Six tap arrivals at SS | within 25 ps | 1.5 ps | 28 (`make checks`) |
| Hold buffers | under 10% of cell area | top 2.5% | 28 (`make checks`) |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.28% + 1.55% = 1.83% (estimate), 21 pads a rail | 28 |
| West-to-east latency | at most 17 cycles | 15 | 28 (`bench`, `test=latency`) |
| Throughput | 850 M descriptors/s | 850.3 | 28 (`bench`, `test=workload`) |
| Cells at the top | at most 24,000 | 5,953 synthesized (patched copy) | 28 (`size`) |

### ECO 1 and the metal revision

| Target (specification, ECO 1) | Limit | `phuket_afq_eco1` | `phuket_afq6_eco1` | Run |
| --- | --- | --- | --- | --- |
| Cells added, removed, moved | 0 | 0, 0, 0 (none resized) | 0, 0, 0 (none resized) | 28 (`goals`) |
| Nets rerouted | at most 9 | 9 | 9 | 28 (`goals`) |
| Base layers, pins, outline, M6 to M9 and V6 to V8 | unchanged | unchanged | unchanged | 28 (`frozen`) |
| Equivalence with the patched RTL's synthesis | proved | 1,518 registers, 99 outputs | 1,476 registers, 99 outputs | 28 (`equiv`) |
| `QUANTUM` write acknowledged with `deq_ready` held low 10,000 cycles | within 6 cycles | met (the base: 9 cycles in an empty block) | met | 28 (`bench`, `test=registers`) |
| `ID` | revision 1 | 0x4146_5118 | 0x4146_5116 | 28 (`bench`) |
| Spare groups within 20 um of the state register | at least 2 | 3 | 3 | 28 (`make checks`) |

### 1 GHz grade, `phuket_afq_1ghz`

The eight-slice block at revision 1 clocked at 1.000 ns, beside the
850 MHz block's figures (revision 1, run 28). Every other target of the
requirements applies unchanged. The grade holds 123,807 cells as
synthesized (14,717 in each slice and 6,071 at the top) and 145,706 in the
finished layout (17,085 a slice, 9,026 at the top). Pictures of both
finished 1 GHz levels are in runs/ (`afq_slice_1ghz.png`,
`phuket_afq_1ghz.png`).

| Target (requirements) | Limit | 1 GHz (runs 33, 34) | 850 MHz (run 28) |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.000 ns (850 MHz: 1.176 ns) | slice +60.5 ps, top +68.9 ps, flat +47.6 ps | slice +53.6, top +97.6, flat +37.1 ps |
| Hold at FF | 0 ps | slice +7.5 ps, top +13.3 ps, flat +9.7 ps | +10.6, +11.2, +11.3 ps |
| Crosstalk bound, setup / hold | 10 ps / 5 ps | slice +39.5 / +7.0, top +43.8 / +10.1, flat +39.5 / +9.0 ps | +29.9 / +9.7, +49.6 / +11.0, +29.9 / +9.7 ps |
| Scan shift at 100 MHz, setup at SS | 10 ns | slice +874 ps, top +403 ps | +848, +481 ps |
| West, east and register port delays | 530, 470, 600 ps | met at SS and FF | met |
| SLVT share of cells, by level | at most 25% | slice 7.3%, top 5.4% | 0%, 0% |
| Hold buffers | under 10% of cell area | slice 1.4%, top 1.5% | 3.7%, 1.8% |
| Clock skew across both levels | at most 100 ps | 20.4 ps at SS | 21.1 ps |
| Insertion delay | at most 595 ps | 334.6 ps at SS | 342 ps |
| Tap arrivals at SS | within 25 ps | 2.0 ps | 2.5 ps |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.45% + 1.56% = 2.01% (estimate) | 0.28% + 1.47% |
| Slice utilization in its outline | reported beside 54.5% | 53.9% | 54.5% |
| Outline, kept from 850 MHz | slice 111.94 x 75.60 um, die 499.61 x 200.07 um | the same | the same |
| Channels between slices | at most 12 um | 10.36 to 10.41 um | 10.36 to 10.41 um |
| West-to-east latency | at most 17 cycles | 16 | 16 |
| Throughput | 1,000 M descriptors/s (850 MHz: 850) | 1,000.0 | 850.3 |
| Power at TT (estimate) | reported | 173.0 mW | 161.9 mW |
| `ID` | revision 1 | 0x4146_5118 | 0x4146_5118 |

Figures that rest on the SRAM macros (power, drop, macro timing) are
estimates, since the macro has a typical-only Liberty view, derated by 10%
at every corner. Power at TT is 161.9 mW for the eight-slice block and
122.1 mW for the derivative, the same at both revisions (run 28).

## Releases

### 1.4

Release 1.4 is the design of commit `a91aa6e`: release 1.3's five levels,
which rebuild to the same layouts, and the 1 GHz grade of the eight-slice
block, `afq_slice_1ghz` and `phuket_afq_1ghz`, with the hand-off views that
`make handoff` builds for all seven. The release note is
[doc/release_1.4.rst](doc/release_1.4.rst); the specification's section
1 GHz speed grade derives the gap at each level under the crosstalk bound
and the levers, the interface gives the grade's figures and the
integration notes its views.

- The grade closes in the implementation with the RTL and testbench
  unchanged: SLVT cells open to repair at both levels (7.3% and 5.4% of
  cells), the slice's port budgets taken from flat timing with minima in
  place of the flat 40 ps hold allowance, and at the top the slice's
  repair margin and late-net spacing on the global routes (runs 30, 31).
- The layout scripts take the grade from the make file, with the 850 MHz
  settings as defaults; the 850 MHz levels were rebuilt to run 28's DEF and
  GDS digests twice (runs 32 and 33).
- `make signoff` signs off seven configurations, both slices side by side
  and then the tops in three lines, in 200 minutes (run 33); `make
  checks` covers five tops; CI adds the 1 GHz top's design check.

Open items, none of which fails a check:

- The 1 GHz grade's thinnest margins: the slice's hold (+7.5 ps, +7.0 ps
  under the crosstalk bound against 5 ps), its static drop (0.45% against
  0.5%, at a clock leaf buffer between two SRAMs) and the merge outputs'
  minimum budget at SS in flat timing (+1.1 ps; +7.7 ps at FF).
- Release 1.3's open items below stand for both grades.

### 1.3

Release 1.3 is the base of commit `261c5bb` at all three levels and both
tops at revision 1, with the hand-off views that `make handoff` builds from
it: each top's views at revision 1 beside its base's. It gives every level
spare cells and the tops a metal revision, makes ECO 1 on both tops in the
metal layers alone, and takes up the open test items of 1.2. The release note
is [doc/release_1.3.rst](doc/release_1.3.rst); the specification's sections
Spare cells and metal revision and ECO 1 derive the groups and the change,
the interface gives both revisions' behaviour of a `QUANTUM` write and the
`ID` values, and the integration notes say how a metal change is made.

- Spare groups of a tie-low and seven logic cells, fixed before the other
  cells are placed: 22 in the slice, 39 at the eight-slice top and 24 at
  the derivative, a group within 20 um of every point of the standard-cell
  area and three within 20 um of the register port's state register at
  each top. The floorplan checks hold each level to the specification's
  table (run 28).
- `afq_revision`: a tie-high and a tie-low for each of `ID` bits [7:4],
  kept through synthesis, placed beside the read logic; a netlist check
  traces each bit to its `ID` register.
- ECO 1 on both tops by `make eco`: the patches in `eco/eco1/` applied to a
  copy of the sources, the copy synthesized for the equivalence check, and
  `eco/eco1/eco.tcl` on each top's routed base. It takes one spare group's
  inverter, AO21 and OA21, moves `ID` bit 4 to its tie-high, and reroutes
  the nine nets whose pins change below M6 with every other net held: 0
  cells added, removed or moved, M6 to M9 unchanged (run 28, and the ECO
  record in runs/).
- The testbench patch holds `deq_ready` low for 10,000 cycles with
  descriptors in the block and checks the acknowledge within 6 cycles,
  `STATUS[3]`, two writes in one change, a write in the completion cycle, a
  reset and a flow access in a change, and `ID` at revision 1. The base
  fails it (runs/028_base_with_eco1_bench.txt); the patched copy passes at
  eight and six slices with mutants 30/30, 20/20 and 29/30, 20/20.
- Open items of 1.2: for slice mutant 108, SymbiYosys proves the flow-state
  pipeline equivalent by induction with per-stage valid invariants, and a
  one-step comparison of the FIFO manager; the step from these two proofs
  to the slice's ports is argued, not proved (tests/proofs/mutant_take_desc,
  its set-up seen failing on a killed mutant). The read-ahead tests now
  reach every place's bound at six and eight slices, and a bound one lower
  fails.
- Three changes to the base came out of its first sign-off and checks
  (design review C-5 to C-7, runs 25 and 27): a BUFx4 on every slice
  output, 8 ps more hold margin for the SRAMs' inputs in the slice's
  repair, and the register port's next-state nets routed below M6.

Open items, none of which fails a check:

- Slice mutant 108 (proved in two parts, the composition argued) and the
  derivative's mutant 22 (proved equivalent by the equivalence checker)
  are not decided by sign-off's own analysis, so they stay survivors of
  its draws (slice 19/20, derivative 29/30).
- The forced scrub visits are seen at the ports only as held intake, so the
  bench checks their spacing (at most 34 cycles while the intake is busy),
  which any due period from 16 to 32 cycles would meet.
- Glitch noise is analysed by no tool here (integration notes, Crosstalk).
  The coupling of the derivative's clock trunk into the slice below it is
  estimated, not extracted (integration notes, Six-slice derivative).
- Capture with `scan_en` switching at the functional clock is timed only by
  the layout's own constraints.
- ASAP7 has no antenna rules and no LVS deck, and the SRAM macros have no
  layout, so those checks cover only what the integration notes list.
- A metal change can use only the nets that the base keeps below M6: the
  register port's next-state nets and the revision's nets are kept there,
  others may have wire on M6 or M7, and the router routes a changed net
  again whole. There is no spare flip-flop.
- The thinnest margins: the slices' `mrg_e_*` minimum budget (+7.4 ps in the eight-slice block, +11.3 ps in the derivative) and the hold under the crosstalk bound (+9.7 ps in the slice and in flat timing, against 5 ps).


### 1.2

Release 1.2 is the design of commit `90bedaf` with the hand-off views that
`make handoff` builds from it, now for both tops. It adds the six-slice
derivative `phuket_afq6` and closes the open test items of 1.1. The
release note is [doc/release_1.2.rst](doc/release_1.2.rst), the
specification's derivative section derives its outline, clock tree and
bump array, and the integration notes give its pins, budgets and feed
array.

- `phuket_afq6` is a thin top that sets `NUM_SLICES` to 6, laid out by the
  top's own scripts, which take the slice count from the netlist. The
  eight-slice layout rebuilds to the same DEF and GDS (runs 21 and 23).
- Its outline is 377.30 x 190.62 um (1.98:1) with a 108-row spine sized by
  the spaced buses it carries. The floorplan check reads each
  configuration's outline figures from the specification (runs 21 and 22).
- Its clock tree has three equal branches, the middle one folded back
  within the spine, with a buffer at each fold and each column node; the
  six taps arrive within 1.1 ps at SS (run 22).
- The testbench runs at six or eight slices, the interface states the
  ordering and latency figures for a row of R slices, and the bench now
  catches top mutants 2 and 17 of 1.1 and the derivative's draw but for
  one mutant proved equivalent.
- Every project check runs on both tops, and the crosstalk check now fails
  a level that the bound leaves less than its margins.

Open items, none of which fails a check:

- Slice mutant 108 stays a survivor of the slice's control draw. It is
  argued equivalent, and the equivalence checker left it undecided in four
  set-ups. The derivative's mutant 22 is proved equivalent by the checker
  but stays a survivor of sign-off's draw.
- The read-ahead bound one lower is not caught at six slices: the tests
  reach 15, 12 and 9 against bounds of 18, 14 and 10 there, since a row of
  three holds fewer descriptors on the way.
- The forced scrub visits are seen at the ports only as held intake, so the
  bench checks their spacing (at most 34 cycles while the intake is busy),
  which any due period from 16 to 32 cycles would meet.
- Glitch noise is analysed by no tool here (integration notes, Crosstalk).
  The coupling of the derivative's clock trunk into the slice below it is
  estimated, not extracted (integration notes, Six-slice derivative).
- Capture with `scan_en` switching at the functional clock is timed only by
  the layout's own constraints.
- ASAP7 has no antenna rules and no LVS deck, and the SRAM macros have no
  layout, so those checks cover only what the integration notes list.
- The thinnest margins: the derivative's top hold under the crosstalk
  bound (+5.3 ps against 5 ps) and the slices' `mrg_e_*` minimum budget
  (+5.1 ps in the eight-slice block, +7.5 ps in the derivative).

### 1.1

Release 1.1 is the design of commit `2817f55` with the hand-off views that
`make handoff` builds from it. Against 1.0 it bounds crosstalk and fixes
what the bound showed, and closes the open items of 1.0 that the testbench
and the budgets could close. The release note is
[doc/release_1.1.rst](doc/release_1.1.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

- `make checks` times each level and both together with every coupling
  capacitance of sign-off's extraction counted twice for setup at SS and
  not at all for hold at FF, and fails on negative slack (runs 17 to 19).
- The top's signal nets spanning 40 um or more run at twice the spacing, the
  slice repairs setup to 30 ps at global routing and spaces its late nets,
  and the slice's views limit its inputs to 118 ps edges, the router's noise
  threshold (run 18).
- The interface bounds how far a slice's output runs ahead of round order,
  and the testbench checks it; the merge tie test and the scrub's bound under
  load are in the bench.
- Three slice port budgets follow flat timing (`scan_in`'s minimum, the
  south outputs' minimum, `mrg_e_*`'s maximum).

Open items, none of which fails a check:

- Glitch noise is analysed by no tool here; edges, spacing and timing
  windows stand against it (integration notes, Crosstalk). The bound leaves
  out neighbours with faster edges than the victim's, for which the margin
  stands.
- Mutation survivors: slice mutant 108 (argued equivalent by hand, no
  proof); top mutants 2 (a merge priority bit in slice 7) and 17 (a bit of
  the scrub pointer's reset value in slice 7).
- The read-ahead bound is reached only at the row ends (places 0 to 2 reach
  19, 16 and 13 of 22, 18 and 14), and the check acts only in the runs that
  know each descriptor's round (`ring`, `advance`, `fairness`).
- The scrub test under load relies on the interface's visit rate of one
  flow every 16 cycles for the forced sweep, which was not proved from the
  RTL.
- Capture with `scan_en` switching at the functional clock is timed only by
  the layout's own constraints.
- ASAP7 has no antenna rules and no LVS deck, and the SRAM macros have no
  layout, so those checks cover only what the integration notes list.
- The thinnest slice budget margins are `mrg_e_*`'s, +14.1 ps maximum and
  +5.1 ps minimum (run 19).

### 1.0

Release 1.0 is the design of commit `f6b7e98`, signed off at both levels with
flat timing clean (runs 15 and 16), and the hand-off views that `make
handoff` builds from it. Its release note is
[doc/release_1.0.rst](doc/release_1.0.rst). Release 1.1 closes most of its
open items.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the testbench, coverage and mutants through the sign-off command
at the slice and at both tops, the design and bench checks of the revised
eight-slice top on the patched copy, the design check of the 1 GHz top,
the slice flow through placement, equivalence of the placed slice with the
RTL, early sign-off of all three 850 MHz levels and the floorplan check
(about 15 to 25 minutes on 8 threads). The 1 GHz top's bench would add
about 150 s and take CI past 20 minutes, so CI runs only its design check
(13 to 59 s), and its bench, mutants and coverage run in the whole sign-off.

One fault of the sign-off command itself is known. It runs its benches side
by side, and once, in CI on `b47b67a`, the mutants check of `phuket_afq6`
failed because one of its benches did not start: the command's own run
script was still open for writing when it was run ("Text file busy"). The
same step had passed on every earlier run. Every sign-off run in the
Makefile, CI's and the whole sign-off's alike, therefore fails as it stands
on any other error, and on this message alone is made again once: the
first attempt's report is kept as `build/signoff/logs/NAME.first.json`,
the log holds both attempts, and `make ci` prints every run so repeated.

`make signoff` builds and signs off all seven configurations and then runs
the project's own checks on all five tops. Both slices go first, side by
side (the 850 MHz slice on 8 threads, the 1 GHz slice on 6), because each
top's levels check reads its slice's verdict. The five tops then run in
three lines of 5 threads each: the eight-slice base and its revision, the
derivative and its revision, and the 1 GHz top. From a clean checkout it
took 200 minutes, the eight-slice line the longest (run 33). `make
signoff-850` or
`make signoff-1ghz` signs off one grade alone. `make checks` runs the
project's checks (flat timing, the crosstalk bound, clock checks, cell mix,
the top floorplan and its spares, the revision check, scan shift through
every chain and a four-state run after reset) for the eight-slice top, the
derivative and the 1 GHz top, all but the floorplan and revision checks,
which stay with the base, for both revised tops, and the slice's own
checks for both slices; `make checks-bad` shows each of them failing on a
planted fault. `make eco` applies `eco/eco1/` to a copy of the sources
under `build/eco1/`, synthesizes it and builds `build/phuket_afq_eco1/` and
`build/phuket_afq6_eco1/` from the routed bases; `make bench-eco` runs the
revised top's design and bench checks. `make final-pictures` draws every
level's finished layout with its spares, as in runs/. The derivative's
alone are `make checks-top6` and `make checks-top6-bad`, or one of
`flat-timing-top6`, `coupling-bound-top6`, `clock-checks-top6`,
`cell-mix-top6`, `check-top6-floorplan`, `scan-shift-top6` and
`xprop-top6`; the 1 GHz top's are `make checks-1ghz` and `make
checks-1ghz-bad`. Any top target takes another top with `TOP_LEVEL`, for
example `make top TOP_LEVEL=phuket_afq6` or `make top
TOP_LEVEL=phuket_afq_1ghz`, and any slice target takes the 1 GHz slice
with `GRADE=1ghz`. `make worst-paths` (with `TOP_LEVEL=phuket_afq6`,
`phuket_afq_eco1` or `phuket_afq_1ghz`) summarises the worst paths of the
last sign-off and flat timing. `make handoff` gathers the hand-off views
of every level in `build/handoff/`, each revised top's beside its base's
and the 1 GHz levels' beside the 850 MHz ones.

The flow needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), plus OpenROAD, KLayout and Verilator.
It reads the ASAP7 platform from `$FLOW_HOME` (default
`/opt/orfs/flow`).

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | Specification (function, pipeline, round protocol, floorplan, clocking, spare cells, ECO 1, 1 GHz grade), interface, design review, integration notes, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Simulation model of the SRAM macro |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC by level, grade and mode |
| `flow/` | Layout scripts for each level, one per stage, and the make rules of the checks |
| `scripts/` | The project's own checks, the bump feed points and the worst-path summary |
| `signoff/` | Sign-off configurations (the revised tops' and the 1 GHz levels' among them), locked limits and the bump arrays |
| `eco/` | Metal changes: ECO 1's RTL and testbench patches and its script, and their make rules |
| `tests/` | Scan-shift and four-state benches and the checks' known bad cases |
| `runs/` | Table of runs, run records, pictures and the recorded sign-off figures |
| `tools/` | Tool command lines, router settings, synthesis script and tool notes |
