# Phuket-AFQ

Phuket-AFQ is the approximate fair-queuing transmit scheduler of one 400G NIC
egress port. It takes one 64-bit transmit descriptor a cycle from the queue
manager, charges it to its flow by length times a per-flow reciprocal weight,
files it in one of 16 calendar FIFOs by finish round, and sends descriptors to
the transmit engine in round order at one a cycle. It is built in ASAP7 at
850 MHz as eight identical hardened slices (`afq_slice`, 256 flows and six
SRAM macros each) under a top level (`phuket_afq`) that holds the ingress, the
round controller, the final merge and the register port.

The main product is this block at metal revision 1, `phuket_afq_eco1`. ECO 1,
made in the metal layers of the signed-off base alone, acknowledges a
`QUANTUM` write like any global register, and `ID` bits [7:4] read the
revision. The same sources and the same hardened slice also give a six-slice
derivative, `phuket_afq6` (1,536 flows), handed over at revision 1 as
`phuket_afq6_eco1`, and a 1 GHz grade of the eight-slice block at revision 1,
`phuket_afq_1ghz` over eight copies of `afq_slice_1ghz`, in the same outline.
Every level carries spare cells for later metal changes.

<img src="runs/phuket_afq.png" width="480" alt="Finished top level without its wires: eight slices in two rows, the lower row mirrored, the spine between them with two lines of spare groups (green), the end margins' groups, and the revision's tie cells (yellow labels) beside the register port">

## Targets and measured results

The table gives `phuket_afq_eco1` over eight `afq_slice` at 850 MHz, and every
figure is the same for its base, revision 0 (`phuket_afq`). Runs are numbered
as in the [run table](runs/README.rst).

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 850 MHz, setup at SS | 1.176 ns | slice +53.6 ps, top +97.6 ps, flat +37.1 ps | 28 |
| Hold at FF | 0 ps | slice +10.6 ps, top +11.2 ps, flat +11.3 ps | 28 |
| Crosstalk bound (couplings x2 for setup at SS, x0 for hold at FF) | 10 ps setup, 5 ps hold (specification, Timing) | setup slice +29.9, top +49.6, flat +29.9 ps; hold +9.7, +11.0, +9.7 ps | 28 (`make checks`) |
| Scan shift at 100 MHz, setup at SS | 10 ns | slice +848 ps, top +481 ps, flat +473.5 ps | 28 |
| Uncertainty | 35 ps setup, 8 ps hold | applied in every mode | 28 (`sdc`) |
| West, east and register port delays | 530, 470, 600 ps | met at SS and FF | 28 (`slack`) |
| Outline | slice 8,500 um2, die 100,000 um2 | 111.94 x 75.60 um (8,463 um2), 499.61 x 200.07 um (99,957 um2) | 28 |
| Slice utilization | 54% | 54.5% (routed) | 28 (`make checks`) |
| Channels between slices | at most 12 um | 10.36 to 10.41 um | 28 (`make checks`) |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | 28 (`routing`) |
| SLVT share of cells | at most 25% | 0% at both levels | 28 (`make checks`) |
| Clock skew across both levels | at most 100 ps | 21.1 ps at SS | 28 (`make checks`) |
| Insertion delay | at most 595 ps | 342 ps at SS | 28 (`make checks`) |
| H-tree tap arrivals at SS | within 25 ps | 2.5 ps | 28 (`make checks`) |
| Hold buffers | under 10% of cell area | slice 3.7%, top 1.8% | 28 (`make checks`) |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.28% + 1.47% = 1.75% (estimate), 50 um bump array | 28 |
| Power at TT | reported | 161.9 mW (estimate) | 28 |
| West-to-east latency | at most 17 cycles | 16 | 28 (`bench`, `test=latency`) |
| Throughput | 850 M descriptors/s | 850.3 | 28 (`bench`, `test=workload`) |
| Size | about 188,000 cells | 129,888 synthesized, 157,761 finished | 28 |

Figures that rest on the SRAM macros (power, drop, macro timing) are
estimates, because the macro has a typical-only Liberty view, derated by 10% at
every corner. The cell count is below the requirements' estimate because the
design as written is smaller. `NUM_SLICES` is 8, the largest count accepted,
and no logic was added to reach a size.

## Other configurations

| Configuration | Setup at SS | Hold at FF | Power at TT | Static drop, both levels | Run | Full table |
| --- | --- | --- | --- | --- | --- | --- |
| `phuket_afq` (revision 0) | top +97.6, flat +37.1 ps | top +11.2, flat +11.3 ps | 161.9 mW | 1.75% | 28 | the table above |
| `phuket_afq6_eco1` | top +82.3, flat +37.1 ps | top +12.1, flat +11.3 ps | 122.1 mW | 1.83% | 28 | [Six-slice derivative](doc/results.rst#six-slice-derivative), [ECO 1](doc/results.rst#eco-1-and-the-metal-revision) |
| `phuket_afq6` (revision 0) | top +82.3, flat +37.1 ps | top +12.1, flat +11.3 ps | 122.1 mW | 1.83% | 28 | [Six-slice derivative](doc/results.rst#six-slice-derivative) |
| `phuket_afq_1ghz` over `afq_slice_1ghz` | slice +60.5, top +68.9, flat +47.6 ps | slice +7.5, top +13.3, flat +9.7 ps | 173.0 mW | 2.01% | 33, 34 | [The 1 GHz grade](doc/results.rst#the-1-ghz-grade) |

[Measured results](doc/results.rst) holds the full tables, the cell counts of
every level, the pictures of every finished level and the run-level details of
earlier releases.

## Status

Release 1.4 is signed off at commit `a91aa6e`. It holds release 1.3's five
levels unchanged and the 1 GHz grade's two. From a clean checkout of `1a03707`
with an empty build folder, `make signoff SIGNOFF_ARGS=--record` rebuilt all
seven configurations and gave SIGNOFF PASS for `afq_slice` (28 checks passed),
`phuket_afq` (29), `phuket_afq6` (29), `phuket_afq_eco1` (30),
`phuket_afq6_eco1` (30) and `afq_slice_1ghz` (28). `phuket_afq_1ghz` failed
only `power`, `ir` and `levels`, because its configuration named the slice's
report folder instead of its report file. With that one line fixed in
`a91aa6e`, its whole sign-off on the same build passed (29). The project's own
checks passed on all five tops (run 33), and `signoff run --release` then
passed on both 1 GHz levels with 29 and 30 checks (run 34). Every 850 MHz
level's final DEF and GDS have run 28's SHA-256, so release 1.3's sign-off and
release bars (runs 28 and 29) stand for them. `signoff/pending` is empty.
Commits after `a91aa6e` change records and documents, and make a sign-off run
again once where the sign-off command failed to start one of its own benches
(see Building and testing). No build input changed.

The RTL is frozen at commit `7d0b471` but for the metal revision's wrapper
(`afq_revision`), and ECO 1's RTL and testbench changes exist only as patches
in `eco/eco1/`.

Closed: sign-off and release bars of all seven configurations and the
project's checks on all five tops (runs 28, 29, 33, 34), ECO 1 on both tops in
metal alone and proved equivalent to the patched RTL (run 28), and the 1 GHz
grade with the RTL and testbench unchanged (runs 30, 31).

Open, none of which fails a check:

- Release 1.5 is in progress and not yet signed off. It adds a spare scan
  flip-flop to every spare group of every level, and ECO 2 on the eight-slice
  top (`phuket_afq_eco2`, revision 2), a sticky drop flag in `STATUS[4]` made
  in the metal layers alone.
- Thinnest margins at 1 GHz (run 33): the slice's hold (+7.5 ps, +7.0 ps under
  the crosstalk bound against 5 ps), its static drop (0.45% against 0.5%, at a
  clock leaf buffer between two SRAMs) and the merge outputs' minimum budget
  at SS in flat timing (+1.1 ps, +7.7 ps at FF).
- Thinnest margins at 850 MHz (run 28): the slices' `mrg_e_*` minimum budget
  (+7.4 ps at eight slices, +11.3 ps at six) and the hold under the crosstalk
  bound (+9.7 ps in the slice and in flat timing, against 5 ps).
- Release 1.3's known limits stand for both grades: mutants 108 and 22 stay
  survivors of sign-off's draws, the forced scrub visits are checked only by
  their spacing, glitch noise is analysed by no tool, the derivative's clock
  trunk coupling is estimated rather than extracted, capture with `scan_en`
  switching at speed is timed only by the layout's constraints, ASAP7 has no
  antenna rules or LVS deck, and the SRAM macros have no layout. A metal
  change can use only nets that the base keeps below M6, and release 1.4 has
  no spare flip-flop. The release notes' sections Known limits and open items
  give each, and [Measured results](doc/results.rst#release-details) the
  figures behind them.

## Building and testing

The test command, which `.ci/run` calls from a clean checkout, is

    make ci THREADS=8

It runs the testbench, coverage and mutants through the sign-off command at the
slice and both tops, the design and bench checks of the revised eight-slice top
on the patched copy, the design check of the 1 GHz top, the slice flow through
placement, equivalence of the placed slice with the RTL, early sign-off of all
three 850 MHz levels and the floorplan check, in about 15 to 25 minutes on 8
threads. The 1 GHz top's bench would add about 150 s and take CI past 20
minutes, so CI runs only its design check (13 to 59 s) and leaves its bench,
mutants and coverage to the whole sign-off. `THREADS` (default 8) sets the
thread count of every step, and the layouts do not depend on it. Results go to
`build/`, which git ignores and which can be a link to a folder on another
disk. A clean checkout has none, so `.ci/run` makes a plain folder there.

`make signoff` builds and signs off all seven configurations, then runs the
project's checks on all five tops. Both slices go first, side by side (the
850 MHz slice on 8 threads, the 1 GHz slice on 6), because each top's levels
check reads its slice's verdict. The five tops then run in three lines of 5
threads each: the eight-slice base and its revision, the derivative and its
revision, and the 1 GHz top. From a clean checkout this took 200 minutes, the
eight-slice line the longest (run 33). `make signoff-850` or
`make signoff-1ghz` signs off one grade alone.

The sign-off command runs its benches side by side, and once, in CI on
`b47b67a`, the `phuket_afq6` mutants check failed because a bench did not
start: the command's own run script was still open for writing ("Text file
busy"). The same step had passed on every earlier run. Every sign-off run of
the Makefile, in CI and in the whole sign-off alike, is therefore made again
once on this message alone, and fails as it stands on any other error. The
first attempt's report is kept as `build/signoff/logs/NAME.first.json`, the
log holds both attempts, and `make ci` prints every run so repeated.

Other targets:

| Target | Does |
| --- | --- |
| `make checks` | Project checks: flat timing, crosstalk bound, clock checks, cell mix, top floorplan and its spares, revision check, scan shift through every chain, four-state run after reset. They run on the eight-slice top, the derivative and the 1 GHz top, on both revised tops all but the floorplan and revision checks (which stay with the base), and the slice's own checks on both slices |
| `make checks-bad` | Each check failing on a planted fault |
| `make checks-top6`, `make checks-top6-bad` | The derivative's checks alone, and their planted faults. Single checks are `flat-timing-top6`, `coupling-bound-top6`, `clock-checks-top6`, `cell-mix-top6`, `check-top6-floorplan`, `scan-shift-top6` and `xprop-top6` |
| `make checks-1ghz`, `make checks-1ghz-bad` | The 1 GHz top's checks, and their planted faults |
| `make eco` | Applies `eco/eco1/` to a copy of the sources under `build/eco1/`, synthesizes it and builds `build/phuket_afq_eco1/` and `build/phuket_afq6_eco1/` from the routed bases |
| `make bench-eco` | The revised top's design and bench checks |
| `make final-pictures` | Every level's finished layout with its spares, as in `runs/` |
| `make worst-paths` | Worst paths of the last sign-off and flat timing (also with `TOP_LEVEL=phuket_afq6`, `phuket_afq_eco1` or `phuket_afq_1ghz`) |
| `make handoff` | Hand-off views of every level in `build/handoff/`, each revised top's beside its base's and the 1 GHz levels' beside the 850 MHz ones |

Any top target takes another top with `TOP_LEVEL` (for example
`make top TOP_LEVEL=phuket_afq6` or `make top TOP_LEVEL=phuket_afq_1ghz`), and
any slice target takes the 1 GHz slice with `GRADE=1ghz`.

The flow needs the sign-off command `signoff`, and only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence tools
are listed with their versions and steps in [Tools](tools/README.rst). OpenROAD,
KLayout and Verilator are needed as well. The ASAP7 platform is read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Releases

- 1.4, commit `a91aa6e`: the 1 GHz grade beside release 1.3's five levels (runs 33, 34). [Release note](doc/release_1.4.rst)
- 1.3, commit `261c5bb`: spare cells at every level, the metal revision and ECO 1 on both tops (runs 28, 29). [Release note](doc/release_1.3.rst)
- 1.2, commit `90bedaf`: the six-slice derivative `phuket_afq6` (runs 23, 24). [Release note](doc/release_1.2.rst)
- 1.1, commit `2817f55`: crosstalk bounded at sign-off and the layout fixed to meet it (runs 19, 20). [Release note](doc/release_1.1.rst)
- 1.0, commit `f6b7e98`: the first hand-off, both levels signed off with flat timing clean (runs 15, 16). [Release note](doc/release_1.0.rst)

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, design review, integration notes, measured results, release notes |
| `rtl/`, `model/`, `tb/` | RTL (one module per file), SRAM simulation model, testbench and reference model |
| `designs/` | Sources and clock of each level |
| `constraints/` | SDC by level, grade and mode |
| `flow/` | Layout scripts by level and stage, make rules of the checks |
| `scripts/` | The project's own checks, bump feed points, worst-path summary |
| `signoff/` | Sign-off configurations, locked limits and bump arrays |
| `eco/` | Metal changes: RTL and testbench patches, scripts and make rules |
| `tests/` | Scan-shift and four-state benches, proofs and the checks' bad cases |
| `runs/` | Run table, run records, pictures and recorded sign-off figures |
| `tools/` | Tool command lines, router settings, synthesis script and tool notes |
