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
| Core clock 850 MHz, setup at SS | 1.176 ns | slice +50.2 ps, top +75.8 ps, flat +54.7 ps | 36 |
| Hold at FF | 0 ps | slice +9.7 ps, top +10.7 ps, flat +10.1 ps | 36 |
| Crosstalk bound (couplings x2 for setup at SS, x0 for hold at FF) | 10 ps setup, 5 ps hold (specification, Timing) | setup slice +35.6, top +43.0, flat +43.0 ps; hold +9.0, +5.8, +5.8 ps | 36 (`make checks`) |
| Scan shift at 100 MHz, setup at SS | 10 ns | slice +853 ps, top +502 ps, flat +498.4 ps | 36 |
| Uncertainty | 35 ps setup, 8 ps hold | applied in every mode | 36 (`sdc`) |
| West, east and register port delays | 530, 470, 600 ps | met at SS and FF | 36 (`slack`) |
| Outline | slice 8,500 um2, die 100,000 um2 | 111.94 x 75.60 um (8,463 um2), 499.61 x 200.07 um (99,957 um2) | 36 |
| Slice utilization | 54% | 54.5% (routed) | 36 (`make checks`) |
| Channels between slices | at most 12 um | 10.36 to 10.41 um | 36 (`make checks`) |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | 36 (`routing`) |
| SLVT share of cells | at most 25% | 0% at both levels | 36 (`make checks`) |
| Clock skew across both levels | at most 100 ps | 20.9 ps at SS | 36 (`make checks`) |
| Insertion delay | at most 595 ps | 326.5 ps at SS | 36 (`make checks`) |
| H-tree tap arrivals at SS | within 25 ps | 1.0 ps | 36 (`make checks`) |
| Hold buffers | under 10% of cell area | slice 3.5%, top 2.4% | 36 (`make checks`) |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.28% + 1.46% = 1.74% (estimate), 50 um bump array | 36 |
| Power at TT | reported | 161.4 mW (estimate) | 36 |
| West-to-east latency | at most 17 cycles | 16 | 36 (`bench`, `test=latency`) |
| Throughput | 850 M descriptors/s | 850.3 | 36 (`bench`, `test=workload`) |
| Size | about 188,000 cells | 129,881 synthesized, 157,255 finished | 36 |
| Metal change (ECO 2 on revision 1) | no cell added, moved or removed; at most 28 nets rerouted against the base (specification, ECO 2) | 0 cells; 24 nets, nothing changed on M6 to M9 | 36 (`frozen`, `goals`) |

Figures that rest on the SRAM macros (power, drop, macro timing) are
estimates, because the macro has a typical-only Liberty view, derated by 10% at
every corner. The cell count is below the requirements' estimate because the
design as written is smaller. `NUM_SLICES` is 8, the largest count accepted,
and no logic was added to reach a size.

## Other configurations

| Configuration | Setup at SS | Hold at FF | Power at TT | Static drop, both levels | Run | Full table |
| --- | --- | --- | --- | --- | --- | --- |
| `phuket_afq` (revision 0), `phuket_afq_eco1` (revision 1) | top +75.8, flat +54.7 ps | top +10.7, flat +10.1 ps | 161.4 mW | 1.74% | 36 | the table above |
| `phuket_afq6_eco1`, `phuket_afq6` (revision 0) | top +69.2, flat +46.2 ps | top +14.2, flat +10.1 ps | 121.6 mW | 1.82% | 36 | [Six-slice derivative](doc/results.rst#six-slice-derivative), [Release 1.5](doc/results.rst#release-1-5) |
| `phuket_afq_1ghz` over `afq_slice_1ghz` | slice +54.0, top +51.7, flat +47.7 ps | slice +10.5, top +11.9, flat +10.9 ps | 172.0 mW | 1.88% | 36 | [The 1 GHz grade](doc/results.rst#the-1-ghz-grade), [Release 1.5](doc/results.rst#release-1-5) |

[Measured results](doc/results.rst) holds the full tables, the cell counts of
every level, the pictures of every finished level, the comparison of release
1.5 with release 1.4 and the run-level details of earlier releases.

## Status

Release 1.5 is signed off and released. From a clean checkout of `6a5b62c` with an empty build folder and an empty `HOME`,
`make signoff SIGNOFF_ARGS=--record` built every layout of both grades, both
metal changes included, and gave SIGNOFF PASS for all eight configurations:
`afq_slice` (28 checks passed), `afq_slice_1ghz` (28), `phuket_afq` (29),
`phuket_afq_eco1` (30), `phuket_afq_eco2` (30), `phuket_afq6` (29),
`phuket_afq6_eco1` (30) and `phuket_afq_1ghz` (29). The project's own checks
passed on all six tops (run 36, 11,306 s or 188 minutes). The figures above come from that
run. Commits after `6a5b62c` change records and documents only.
`signoff/pending` is empty.

The RTL is frozen at commit `7d0b471` but for the metal revision's wrapper
(`afq_revision`). The metal changes' RTL and testbench changes exist only as
patches in `eco/eco1/` and `eco/eco2/`.

Closed: a spare scan flip-flop in every spare group of every level, in its
scan chain and clock tree (runs 35, 36); ECO 2 on the eight-slice top in
metal alone, proved equivalent to the patched RTL, with 0 cells changed and
24 nets rerouted against the base (run 36 and the ECO 2 record); ECO 1 again
on both new bases; sign-off of all eight configurations and the project's
checks on all six tops (run 36); the release bars (`signoff run --release`,
in runs of their own on run 36's build, each comparing every figure with
run 36's record) on all eight configurations: both slices and
`phuket_afq_eco2` in run 37, the other five tops in run 38.

Open, none of which fails a check:

- Thinnest margins (run 36): hold under the crosstalk bound at the
  eight-slice top and in its flat timing (+5.8 ps against 5 ps, a scan hop
  out of the register port) and in the 1 GHz slice and its flat timing (+5.1
  and +5.0 ps, an SRAM write-data input), and the derivative's setup under
  the bound (+18.6 ps against 10 ps). Release 1.4's thinnest margins at 1 GHz
  now read: the slice's hold +10.5 ps at FF (+5.1 ps under the bound), its
  static drop 0.33% of its 0.5%, and the merge outputs' minimum budget in
  flat timing +12.5 ps at SS (+10.9 ps at FF; +8.9 and +8.8 ps at FF at eight
  and six slices at 850 MHz).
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
design check of the 1 GHz top, the slice flow through placement,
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
