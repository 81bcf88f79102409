Run 20: the release bars of release 1.1
=======================================

With run 19's figures recorded in ``runs/signoff.csv`` (commit dcd8827,
which adds that file, the regenerated bump array and documents to
2817f55), ``signoff run --release`` ran on run 19's build, the slice first.
A release run compares every main figure with the record and allows no
open item:

    SIGNOFF PASS afq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS phuket_afq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at both levels (18 and 19 figures within 2% of
run 19), and every figure equalled run 19's: setup +54.2 and +65.1 ps at
SS, hold +10.1 and +10.7 ps at FF, 19.7 and 160.7 mW.

From a clean checkout of 2817f55 with an empty ``HOME`` and an empty build
folder, ``make handoff`` rebuilt both levels and gathered their views in
172 s on 4 threads. The slice's GDS, LEF, Liberty views and netlist and the
top's GDS and netlist equal those of run 19's build.

``make checks-bad`` on the same build then showed each of the project's
checks failing on its planted fault, after the flat timing case was given a
heavier load (1,500 fF, commit c768c48). The worst paths of each level,
mode and check are in :doc:`020_worst_paths`. The slice's setup is the
merge's priority compare from ``mrg_w_prio[0]`` (+54.2 ps), the top's the
final merge's minimum select (+65.1 ps), and hold at FF is a scan hop inside
the slice's merge skid (+10.1 ps) and a spine register's scan input at the
top (+10.7 ps).

CI's run on the first landing candidate then failed the slice's floorplan
check, which ``make signoff`` does not run (it checks the slice's placement
in CI). Its scan chain tracer stopped chain 0 after 537 flops at a clock
inverter (``CKINVDCx20``) that placement's repair had put on the chain, since
it passed buffers, inverters and hold cells by name only. With clock
inverters passed too (commit 2b2eb95), all four chains trace
to ``scan_in`` with 879 or 880 flops each, and ``check-floorplan-bad`` still
fails on its planted cases.
