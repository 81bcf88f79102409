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
hardened slice.

![Routed top level: eight slices in two rows, the lower row mirrored, with the spine between them](runs/phuket_afq.png)

![Routed six-slice derivative: two rows of three slices, the clock trunk crossing the middle slice on M7](runs/phuket_afq6.png)

## Status

Release 1.2 is signed off at all three levels at commit `90bedaf`. From a
clean checkout with an empty build folder, `make signoff` rebuilt the slice
and both tops to GDS and gave SIGNOFF PASS for `afq_slice` (28 checks
passed), `phuket_afq` (29) and the six-slice derivative `phuket_afq6` (29),
each top with the slice's own run among its checks, and the project's own
checks passed on both tops (run 23, 58 minutes). `signoff run --release`
then passed at all three levels (run 24). `signoff/pending` is empty. Every
figure below comes from those runs, numbered as in
[runs/README.rst](runs/README.rst). Commits after `90bedaf` change records
and documents only.

The eight-slice block is the main product, and its layout is that of
release 1.1, rebuilt to the same DEF and GDS. The RTL is frozen at commit
`7d0b471` and takes `NUM_SLICES` from 6 to 8. The eight-slice design holds
129,852 cells as synthesized (15,474 in each slice and 6,060 at the top)
and 153,498 as placed (18,152 a slice, 8,282 at the top). The slice is
111.94 x 75.60 um (8,463 um2) and the die 499.61 x 200.07 um (99,957 um2),
within the outline goals of 8,500 and 100,000 um2. The requirements
estimate about 22,000 cells a slice, 12,000 at the top and 188,000 in all.
The design as written is smaller: `NUM_SLICES` is 8, the largest count
accepted and the nearest to that total, and no logic was added to reach a
size.

### Eight-slice block, `phuket_afq`

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 850 MHz, setup at SS | 1.176 ns | slice +54.2 ps, top +65.1 ps, flat +45.6 ps | 23 |
| Hold at FF | 0 ps | slice +10.1 ps, top +10.7 ps, flat +9.8 ps | 23 |
| Crosstalk bound (couplings x2 for setup at SS, x0 for hold at FF) | 10 ps setup, 5 ps hold (specification, Timing) | setup slice +30.1, top +28.8, flat +28.8 ps; hold +6.6, +10.6, +8.0 ps | 23 (`make checks`) |
| Scan shift at 100 MHz, setup at SS | 10 ns | slice +851 ps, top +458 ps, flat +458 ps | 23 |
| Uncertainty | 35 ps setup, 8 ps hold | applied in every mode | 23 (`sdc`) |
| West, east and register port delays | 530, 470, 600 ps | met at SS and FF | 23 (`slack`) |
| Slice utilization | 54% | 53.9% (routed) | 23 (`make checks`) |
| Channels between slices | at most 12 um | 10.36 to 10.41 um | 23 (`make checks`) |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | 23 (`routing`) |
| SLVT share of cells | at most 25% | 0% at both levels | 23 (`make checks`) |
| Clock skew across both levels | at most 100 ps | 26.2 ps at SS | 23 (`make checks`) |
| Insertion delay | at most 595 ps | 354 ps at SS | 23 (`make checks`) |
| H-tree tap arrivals at SS | within 25 ps | 2.2 ps | 23 (`make checks`) |
| Hold buffers | under 10% of cell area | slice 3.1%, top 2.1% | 23 (`make checks`) |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.28% + 1.45% = 1.74% (estimate), 50 um bump array | 23 |
| West-to-east latency | at most 17 cycles | 16 | 23 (`bench`, `test=latency`) |
| Throughput | 850 M descriptors/s | 850.3 | 23 (`bench`, `test=workload`) |
| Size | about 188,000 cells | 129,852 synthesized, 153,498 placed | 23 |

### Six-slice derivative, `phuket_afq6`

The same slice, six of them in two rows of three (1,536 flows, 36 SRAM
macros), with the eight-slice top's targets and an outline of at most
72,000 um2. It holds 98,724 cells as synthesized (5,880 at the top) and
116,629 as placed (7,717 at the top).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 850 MHz, setup at SS | 1.176 ns | top +92.6 ps, flat +52.0 ps | 23 |
| Hold at FF | 0 ps | top +12.5 ps, flat +9.8 ps | 23 |
| Crosstalk bound | 10 ps setup, 5 ps hold | setup top +53.8, flat +35.6 ps; hold +5.3, +6.1 ps | 23 (`make checks`) |
| Scan shift at 100 MHz, setup at SS | 10 ns | top +474 ps, flat +468 ps | 23 |
| Port delays, uncertainty, layers | as the eight-slice top | met | 23 (`slack`, `sdc`, `routing`) |
| Outline | at most 72,000 um2 | 377.30 x 190.62 um, 71,921 um2 (1.98:1) | 23 (`goals`, `make checks`) |
| Channels between slices | at most 12 um | 10.36 to 10.41 um | 23 (`make checks`) |
| SLVT share of cells | at most 25% | 0% | 23 (`make checks`) |
| Clock skew across both levels | at most 100 ps | 26.1 ps at SS | 23 (`make checks`) |
| Insertion delay | at most 595 ps | 331 ps at SS | 23 (`make checks`) |
| Six tap arrivals at SS | within 25 ps | 1.1 ps | 23 (`make checks`) |
| Hold buffers | under 10% of cell area | top 2.4% | 23 (`make checks`) |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.28% + 1.53% = 1.81% (estimate), 21 pads a rail | 23 |
| West-to-east latency | at most 17 cycles | 15 | 23 (`bench`, `test=latency`) |
| Throughput | 850 M descriptors/s | 850.3 | 23 (`bench`, `test=workload`) |
| Cells at the top | at most 24,000 | 5,880 synthesized | 23 (`size`) |

Figures that rest on the SRAM macros (power, drop, macro timing) are
estimates, since the macro has a typical-only Liberty view, derated by 10%
at every corner. Power at TT is 160.7 mW for the eight-slice block and
121.2 mW for the derivative (run 23).

## Releases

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
at the slice and at both tops, the slice flow through placement,
equivalence of the placed slice with the RTL, early sign-off of all three
levels and the floorplan check (about 15 minutes on 8 threads).

`make signoff` rebuilds the slice and both tops to GDS, runs the whole
sign-off on the slice once and then on each top, and then the project's
own checks on both tops. `make checks` runs those checks (flat timing, the
crosstalk bound, clock checks, cell mix, the top floorplan, scan shift
through every chain and a four-state run after reset) for the eight-slice
top and then the derivative, and `make checks-bad` shows each of them
failing on a planted fault. The derivative's alone are `make checks-top6`
and `make checks-top6-bad`, or one of `flat-timing-top6`,
`coupling-bound-top6`, `clock-checks-top6`, `cell-mix-top6`,
`check-top6-floorplan`, `scan-shift-top6` and `xprop-top6`. Any top target
takes the derivative with `TOP_LEVEL=phuket_afq6`, for example `make top
TOP_LEVEL=phuket_afq6`. `make worst-paths` (and `worst-paths-top6`)
summarises the worst paths of the last sign-off and flat timing. `make
handoff` gathers the hand-off views of all three levels in
`build/handoff/`.

The flow needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), plus OpenROAD, KLayout and Verilator.
It reads the ASAP7 platform from `$FLOW_HOME` (default
`/opt/orfs/flow`).

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | Specification (function, pipeline, round protocol, floorplan, clocking), interface, design review, integration notes, release note |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Simulation model of the SRAM macro |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts for each level, one per stage, and the make rules of the checks |
| `scripts/` | The project's own checks, the bump feed points and the worst-path summary |
| `signoff/` | Sign-off configuration, locked limits and the bump array |
| `tests/` | Scan-shift and four-state benches and the checks' known bad cases |
| `runs/` | Table of runs, run records, pictures and the recorded sign-off figures |
| `tools/` | Tool command lines, router settings, synthesis script and tool notes |
