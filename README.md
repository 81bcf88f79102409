# Phuket-AFQ

Phuket-AFQ is the approximate fair-queuing transmit scheduler of one 400G NIC
egress port. It takes one 64-bit transmit descriptor a cycle from the queue
manager, charges it to its flow by length times a per-flow reciprocal weight,
files it in one of 16 calendar FIFOs by finish round, and issues descriptors
to the transmit engine in round order at one a cycle. It is built in ASAP7 at
850 MHz as eight identical hardened slices (`afq_slice`, 256 flows and six
SRAM macros each) and a top level (`phuket_afq`) with the ingress, the round
controller, the final merge and the register port.

![Routed top level: eight slices in two rows, the lower row mirrored, with the spine between them](runs/phuket_afq.png)

## Status

Both levels are signed off. At commit `87fe579`, `signoff run` gave SIGNOFF
PASS for `afq_slice` (27 checks passed) and for `phuket_afq` (29 passed, the
slice's own run included), and the project's own checks (`make checks`)
passed. `signoff/pending` is empty. Every figure below comes from those runs,
numbered as in [runs/README.rst](runs/README.rst).

The RTL is frozen at commit `7d0b471`. Later RTL changes need a reason from a
report, a review or a failing test. At freeze the design holds 130,090
cells as synthesized (15,504 in each of eight slices and 6,058 at the top)
and 157,359 as placed (18,207 a slice, 11,703 at the top), with
`NUM_SLICES` = 8. The slice is 111.89 x 75.60 um and the die 499.39 x
199.80 um (99,779 um2).

| Target (requirements) | Limit | Measured | Run (runs/) |
| --- | --- | --- | --- |
| Core clock 850 MHz at SS, setup | 1.176 ns | slice +25.6 ps, top +104.9 ps, flat +21.9 ps | 9, `make checks` |
| Hold at FF | 0 ps | slice +10.4 ps, top +12.9 ps, flat +11.1 ps | 9, `make checks` |
| Scan shift at 100 MHz, setup at SS | 10 ns | slice +844 ps, top +383 ps, flat +378 ps | 9, `make checks` |
| Uncertainty | 35 ps setup, 8 ps hold | applied in every mode | `sdc` check, 9 |
| West, east and control port delays | 530, 470, 600 ps | met at SS and FF | `slack`, 9 |
| Slice utilization | 54% | 54.1% (routed) | `make checks` |
| Channels between slices | at most 12 um | 10.37 um | `make checks` |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | `routing`, `make checks` |
| SLVT share of cells | at most 25% | 0% at both levels | `make checks` |
| Clock skew across both levels | at most 100 ps | 20.4 ps at SS | `make checks` |
| Insertion delay | at most 595 ps | 327 ps at SS | `make checks` |
| H-tree tap arrivals at SS | within 25 ps | 1.7 ps | `make checks` |
| Hold buffers | under 10% of cell area | slice 3.5%, top 1.4% | `make checks` |
| Static IR drop, both levels | 3% (0.5% slice, 2.5% top) | 0.33% + 2.33% = 2.66% (estimate) | 9 |
| West-to-east latency | at most 17 cycles | 16 | `bench`, `test=latency` |
| Throughput | 850 M descriptors/s | 850.3 | `bench`, `test=workload` |
| Size | about 188,000 cells | 130,090 synthesized, 157,359 placed | 9 |

Figures that rest on the SRAM macros (power, drop, macro timing) are
estimates, since the macro has a typical-only Liberty view, derated by 10%
at every corner.

Still open, though no check fails on them:

- Four mutants of the slice's draw and two of the top's survive. Each changes
  only what the interface leaves free (tie order inside a round, the scrub's
  pace) and is listed in the run records.
- Round order across slices is checked loosely by the testbench, since the
  interface lets a descriptor already in the merge chain go ahead.
- The top's timing repair at global routing adds about 2,700 buffers on nets
  over the slices without any limit asking for them.

## Size

| Level | Synthesized cells | Placed cells (final) | Outline |
| --- | --- | --- | --- |
| `afq_slice` (each of 8) | 15,504 | 18,207 | 111.89 x 75.60 um, core 54.1% used |
| `phuket_afq` (top logic) | 6,058 | 11,703 | 499.39 x 199.80 um (2.50:1), spine 38.3 um |
| All levels | 130,090 | 157,359 | |

The requirements estimate about 22,000 cells a slice, 12,000 at the top and
188,000 in all. The design as written is smaller. `NUM_SLICES` is 8, the
largest count accepted and the nearest to that total, and no logic was
added to reach a size.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the testbench, coverage and mutants through the sign-off command at
both levels, the slice flow through placement, equivalence of the placed
slice with the RTL, early sign-off of both levels and the floorplan check
(about 11 minutes on 8 threads). `make signoff` rebuilds both levels to GDS,
runs the whole sign-off on each and then the project's own checks
(`make checks`: flat timing, clock checks, cell mix, the top floorplan, scan
shift through every chain and a four-state run after reset). `make handoff`
gathers the hand-off views of both levels in `build/handoff/`.

The flow needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), plus OpenROAD, KLayout and Verilator.
It reads the ASAP7 platform from `$FLOW_HOME` (default
`/opt/orfs/flow`).

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | Specification (function, pipeline, round protocol, floorplan, clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Simulation model of the SRAM macro |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts for each level, one per stage, and the make rules of the checks |
| `scripts/` | The project's own checks and the bump feed points |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `tests/` | Scan-shift and four-state benches and the checks' known bad cases |
| `runs/` | Table of runs, run records, pictures and the recorded sign-off figures |
| `tools/` | Tool command lines, synthesis script and tool notes |
