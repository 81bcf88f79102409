# Phuket-AFQ

Phuket-AFQ is the approximate fair-queuing transmit scheduler of one 400G NIC
egress port. It takes one 64-bit transmit descriptor a cycle from the queue
manager, charges it to its flow by length times a per-flow reciprocal weight,
files it in one of 16 calendar FIFOs by finish round, and sends descriptors to
the transmit engine in round order at one a cycle. It is built in ASAP7 at
850 MHz as eight identical hardened slices (`afq_slice`, 256 flows and six
SRAM macros each) under a top level (`phuket_afq`) that holds the ingress, the
round controller, the final merge and the register port.

The main product is this block at metal revision 2, `phuket_afq_eco2`. Two
metal changes, made in the metal layers of the signed-off base alone, revise
it: ECO 1 acknowledges a `QUANTUM` write like any global register, and ECO 2
adds a sticky drop flag in `STATUS[4]`, built from a spare flip-flop and
spare gates. `ID` bits [7:4] read the revision. The same sources and the
same hardened slice also give a six-slice derivative, `phuket_afq6` (1,536
flows), handed over at revision 1 as `phuket_afq6_eco1`, and a 1 GHz grade
of the eight-slice block at revision 1, `phuket_afq_1ghz` over eight copies
of `afq_slice_1ghz`, in the same outline. Every level carries spare groups
of seven logic cells and a scan flip-flop for later metal changes.

<img src="runs/phuket_afq.png" width="480" alt="Finished top level without its wires: eight slices in two rows, the lower row mirrored, the spine between them with two lines of spare groups (green, each with its scan flop at its east end), the end margins' groups, and the revision's tie cells (yellow labels) beside the register port">

## Targets and measured results

The table gives `phuket_afq_eco2` over eight `afq_slice` at 850 MHz. Its
timing, drop and power figures are those of its base, revision 0
(`phuket_afq`), and of revision 1, to the tenth of a picosecond. Runs are
numbered as in the [run table](runs/README.rst).

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock 850 MHz, setup at SS | 1.176 ns | slice +59.1 ps, top +77.6 ps, flat +46.6 ps | 41 |
| Hold at FF | 0 ps | slice +10.0 ps, top +10.7 ps, flat +10.2 ps | 41 |
| Crosstalk bound (couplings x2 for setup at SS, x0 for hold at FF) | 10 ps setup, 5 ps hold (specification, Timing) | setup slice +32.6, top +32.6, flat +32.6 ps; hold +9.2, +10.0, +9.2 ps | 41 (`make checks`) |
| Scan shift at 100 MHz, setup at SS | 10 ns | slice +249 ps, top +535 ps, flat +535.0 ps | 41 |
| Uncertainty | 35 ps setup, 8 ps hold | applied in every mode | 41 (`sdc`) |
| West, east and register port delays | 530, 470, 600 ps | met at SS and FF | 41 (`slack`) |
| Outline | slice 8,500 um2, die 100,000 um2 | 111.89 x 75.60 um (8,459 um2), 499.39 x 199.80 um (99,779 um2) | 41 |
| Slice utilization | 54% | 54.7% (routed) | 41 (`make checks`) |
| Channels between slices | at most 12 um | 10.37 um | 41 (`make checks`) |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | 41 (`routing`) |
| SLVT share of cells | at most 25% | 0% at both levels | 41 (`make checks`) |
| Clock skew across both levels | at most 100 ps | 21.2 ps at SS | 41 (`make checks`) |
| Insertion delay | at most 595 ps | 346.0 ps at SS | 41 (`make checks`) |
| H-tree tap arrivals at SS | within 25 ps | 1.7 ps | 41 (`make checks`) |
| Hold buffers | under 10% of cell area | slice 3.8%, top 2.2% | 41 (`make checks`) |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.32% + 1.51% = 1.83% (estimate), 50 um bump array | 41 |
| Power at TT | reported | 165.7 mW (estimate) | 41 |
| West-to-east latency | at most 17 cycles | 16 | 41 (`bench`, `test=latency`) |
| Throughput | 850 M descriptors/s | 850.3; 0.9375 a cycle with `deq_ready` low one cycle in 16 | 41 (`bench`, `test=workload`) |
| Size | about 188,000 cells | 130,067 logic cells synthesized (revision 0), 158,579 finished | 41 |
| Metal change (ECO 2 on revision 1) | no cell added, moved or removed; at most 30 nets rerouted against the base (specification, ECO 2) | 0 cells; 27 nets, nothing changed on M6 to M9 | 41 (`frozen`, `goals`) |

Figures that rest on the SRAM macros (power, drop, macro timing) are
estimates, because the macro has a typical-only Liberty view, derated by 10% at
every corner. The cell count is below the requirements' estimate because the
design as written is smaller. `NUM_SLICES` is 8, the largest count accepted,
and no logic was added to reach a size.

## Other configurations

| Configuration | Setup at SS | Hold at FF | Power at TT | Static drop, both levels | Run | Full table |
| --- | --- | --- | --- | --- | --- | --- |
| `phuket_afq` (revision 0), `phuket_afq_eco1` (revision 1) | top +77.6, flat +46.6 ps | top +10.7, flat +10.2 ps | 165.7 mW | 1.83% | 41 | the table above |
| `phuket_afq6_eco1`, `phuket_afq6` (revision 0) | top +96.2, flat +46.6 ps | top +12.3, flat +10.2 ps | 124.9 mW | 1.90% | 41 | [Six-slice derivative](doc/results.rst#six-slice-derivative), [Release 1.6](doc/results.rst#release-1-6) |
| `phuket_afq_1ghz` over `afq_slice_1ghz` | slice +34.2, top +66.2, flat +34.7 ps | slice +10.7, top +10.6, flat +10.2 ps | 175.9 mW | 1.99% | 41 | [The 1 GHz grade](doc/results.rst#the-1-ghz-grade), [Release 1.6](doc/results.rst#release-1-6) |

[Measured results](doc/results.rst) holds the full tables, the cell counts of
every level, the pictures of every finished level, the comparison of release
1.6 with release 1.5 and the run-level details of earlier releases.

## Status

Release 1.6 is signed off: it mends three faults of the RTL (a transfer at
the edge that reset the logic behind its port, a cycle with nothing issued
at every merge hop after an east stall, and `STATUS[2]` reading empty for a
cycle after a take), gives every top's timing views the checks of
`scan_en`, and pairs the slice's port budgets across every hop between
slices in both grades ([release note](doc/release_1.6.rst)). One
uninterrupted `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
`e0dce0d`, with an empty build folder and an empty `HOME`, built every
layout, gave SIGNOFF PASS on all eight configurations (`afq_slice` 28
checks, `afq_slice_1ghz` 28, `phuket_afq` 29, `phuket_afq_eco1` 30,
`phuket_afq_eco2` 30, `phuket_afq6` 29, `phuket_afq6_eco1` 30,
`phuket_afq_1ghz` 29) and passed the project's checks on all six tops, in
4,812 s (run 41). The release bars (`signoff run --release`) then passed on
all eight configurations on run 41's build, each recorded figure read again
as run 41 wrote it (run 42). The figures above come from run 41, at commit
`e0dce0d`; later commits change records and documents only.
`signoff/pending` is empty.

The metal changes' RTL and testbench changes exist only as patches in
`eco/eco1/` and `eco/eco2/`, applied to a copy of the sources.

Closed in release 1.6: the three RTL faults, each with a test that fails on
release 1.5's RTL and passes now (`make reset-entry`, and checks in the
sign-off bench's `workload` and `registers` runs, run 39); the top's views
carry `scan_en`'s setup and hold checks, read back from each view; the
slice's port budgets close for setup with 50 ps for the channel and for
hold with 25 ps for the taps' skew (the 1 GHz merge-ready hop was 115 ps
short and the scan hop 465 ps short in both grades); ECO 1 and ECO 2 again
on the new bases (ECO 2 rerouted 27 nets against a derived ceiling of 30);
the interface's and integration notes' corrections; mutant 29 of
sign-off's draw at the eight-slice tops (`behind_valid[3]` stuck at 1 in
the merge skid buffer's minimum), which a directed case in the `advance`
run now catches (30 of 30 caught at every eight-slice top, run 41).

Open, none of which fails a check:

- Thinnest margins (run 41): the 1 GHz slice's setup under the crosstalk
  bound, +13.4 ps against 10 ps, after hold buffers on its neighbour
  inputs; its hold under the bound, +9.3 ps, and its flat setup at 1 GHz,
  +34.7 ps; the merge outputs' minimum budget in flat timing, +9.5 ps at SS
  at eight slices.
- Release 1.3's known limits stand for both grades: mutants 108 and 22 stay
  survivors of sign-off's draws, the forced scrub visits are checked only by
  their spacing, glitch noise is analysed by no tool, the derivative's clock
  trunk coupling is estimated rather than extracted, capture with `scan_en`
  switching at speed is timed only by the layout's constraints, ASAP7 has no
  antenna rules or LVS deck, and the SRAM macros have no layout. A metal
  change can use only nets that the base keeps below M6. The release notes'
  sections Known limits and open items give each, and
  [Measured results](doc/results.rst#release-details) the figures behind
  them.

## Building and testing

The test command, which `.ci/run` calls from a clean checkout, is

    make ci THREADS=8

It runs the testbench, coverage and mutants through the sign-off command at the
slice and both tops, the design and bench checks of the eight-slice top at
revision 2 on the patched copy (its bench holds revision 1's cases too), the
design check of the 1 GHz top, the reset-entry bench on the top's RTL and
its planted fault, the slice flow through placement,
equivalence of the placed slice with the RTL, early sign-off of all three
850 MHz levels and the floorplan check with its bad cases. The 1 GHz top's
bench would add about 150 s and take CI past 20 minutes, so CI runs only its
design check and leaves its bench, mutants and coverage to the whole
sign-off. `THREADS` (default 8) sets the thread count of every step, and the
layouts do not depend on it. Results go to `build/`, which git ignores and
which can be a link to a folder on another disk. A clean checkout has none,
so `.ci/run` makes a plain folder there.

`make signoff` builds every layout of both grades first, both metal changes
included, then signs off all eight configurations and runs the project's
checks on all six tops. Both slices go first, side by side (the 850 MHz
slice on 8 threads, the 1 GHz slice on 6), because each top's levels check
reads its slice's verdict. The six tops then run in three lines of 5
threads each: the eight-slice base and revision 1; the derivative and its
revision 1, then the project's checks; the 1 GHz top and then revision 2 of
the eight-slice top. `make signoff-850` or `make signoff-1ghz` signs off one
grade alone. The sign-off command takes `--record` and `--release` only in
runs of their own, so the release bars run after a recorded sign-off.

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
| `make checks` | Project checks: flat timing, crosstalk bound, clock checks, cell mix, top floorplan and its spares, revision check, scan shift through every chain, four-state run after reset. They run on the eight-slice top, the derivative and the 1 GHz top, on the three revised tops all but the floorplan check (which stays with the base; their revision check reads the final netlist), and the slice's own checks on both slices |
| `make checks-bad` | Each check failing on a planted fault |
| `make checks-top6`, `make checks-top6-bad` | The derivative's checks alone, and their planted faults. Single checks are `flat-timing-top6`, `coupling-bound-top6`, `clock-checks-top6`, `cell-mix-top6`, `check-top6-floorplan`, `scan-shift-top6` and `xprop-top6` |
| `make checks-1ghz`, `make checks-1ghz-bad` | The 1 GHz top's checks, and their planted faults |
| `make reset-entry`, `make reset-entry-bad` | A bench of the top's RTL that fails any transfer at an edge at which the logic behind its port is in reset, and its planted fault (port registers on the logic's reset) |
| `make eco` | Applies `eco/eco1/` to a copy of the sources under `build/eco1/` and `eco/eco1/` then `eco/eco2/` to one under `build/eco2/`, synthesizes both, and builds `build/phuket_afq_eco1/` and `build/phuket_afq6_eco1/` from the routed bases and `build/phuket_afq_eco2/` from revision 1 |
| `make bench-eco` | The design and bench checks of the eight-slice top at revision 2 |
| `make final-pictures` | Every level's finished layout with its spares, as in `runs/` |
| `make worst-paths` | Worst paths of the last sign-off and flat timing (also with `TOP_LEVEL=phuket_afq6`, `phuket_afq_eco1`, `phuket_afq_eco2` or `phuket_afq_1ghz`) |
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

- 1.6, commit `e0dce0d`: reset entry, the merge chain after a stall and `STATUS[2]` mended, `scan_en` checks in the top's views, paired slice port budgets; signed off in one whole run and released, release bars passed on all eight configurations (runs 39 to 42). [Release note](doc/release_1.6.rst)
- 1.5, commit `6a5b62c`: a spare scan flip-flop in every spare group, and ECO 2 (`phuket_afq_eco2`, revision 2) on the eight-slice top; signed off and released, release bars passed on all eight configurations (runs 35 to 38). [Release note](doc/release_1.5.rst)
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
