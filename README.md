# Fluting-SVR

Fluting-SVR is the late-filter selection-vector rebaser of a query
accelerator: one filter cluster, built in ASAP7 for 1.125 GHz. Table batches
of up to 1,024 rows arrive on a 512-bit load stream, eight identical slices
run a program of up to eight range predicates over them, and the indices of
the surviving rows leave on a 128-bit result stream. Each slice is a hardened
partition with eight 256x64 bank macros and two 64x256 vector macros. The
program is written over AXI4-Lite, and a reorder unit re-sorts the predicates
by cost over rejection rate every 16 batches.

![placed slice](doc/images/slice.png)

The placed slice (100.4 x 150.1 um): the eight banks in facing pairs at the
top, the crossbar and lanes between the pairs, the two vector macros with the
issue unit and compactor between them, and the port registers along the pin
edge at the bottom.

## Status

Stepping A only; stepping B (IN-list predicates) is not started. The slice
is signed off: its whole sign-off run gives SIGNOFF PASS. The top level is
routed but not signed off, and the design as a whole is therefore not
signed off. The open items are in `signoff/pending` with their figures.

Figures come from the whole sign-off runs of the slice
(`runs/signoff-slice-a.txt`) and of the top (run tB, `runs/signoff-top-a.txt`),
from the project's own checks on the same databases (`runs/own-checks.txt`)
and, for the bench, from the top's `workload` run. The layouts were built by
the flow of commit 4683f48; later commits changed no stage's result (a rebuild
gave the same DEF, netlist and views byte for byte).

| target (the specification's) | slice | top | cluster |
|---|---|---|---|
| clock 1.125 GHz (889 ps), setup at SS | +59.8 ps | +28.1 ps | flat: setup +29.8 ps (SS), hold +3.7 ps (FF) |
| hold at SS and FF | +12.0 ps (FF) | +3.6 ps (FF) | |
| cells: 24,000 / 14,000 / 206,000 as placed | 22,018 | 31,085 | 207,229 (+0.6%) |
| starting utilization 44% (slice) | 44.6% at placement | | |
| SLVT share at most 25% | 2.9% | 7.5% | 3.6% |
| static IR drop: 1% slice, 2% top | 0.43% | 2.41% VDD, 2.61% VSS (open) | |
| routing layers: M1 to M6, M1 to M7 | M2 to M6 | M2 to M7, supplies to M9 | |
| macro area at least 8,730 um2 (slice) | 8,730.1 um2 | | |
| lanes 6 to 8 | 8 | | |
| pass_cycles x lanes at most 1,031 | | 128 x 8 = 1,024 | |
| turnaround at most 12 cycles | | 10 | |
| load of a 1,024-row batch at most 256 cycles | | 256 | |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir, record (both pending) | not signed off |

Closed: the RTL of both levels (frozen, with the outlines in the
specification's RTL freeze section), the bench and the model, the slice's
layout and its sign-off, the top's layout to GDS with every sign-off check
but two, and the project's own checks on both levels. Open: the top's static
drop (2.41% and 2.61% against 2%, run tB; a denser M7 grid reached 2.32% and
2.16% in trial tC), the top's first recorded run, which waits for the drop,
and the top's cell count (31,085 placed against 14,000 planned, mostly repair
and hold buffers on the spine). Four mutants survive the top's draw, two of
them through weaknesses of the bench (`doc/verification.rst`). Stepping B has
not been started.


## Documents

- `doc/specification.rst`: the design, its pipeline, clocks, resets, floorplan
  and the derivation of the main sizes.
- `doc/interface.rst`: ports, register map, protocols and what happens where
  requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/table.rst`: every flow run that decided something, with its record.
- `tools/README.rst`: the tools the flow runs on, their versions and which
  tool runs each step.

## Building and testing

The project needs the ASAP7 kit and the flow scripts' platform (under
`$FLOW_HOME`), OpenROAD, Verilator, KLayout's Python module, Python 3, the
tools named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, regenerates the test cases and compares them,
runs `signoff run --only lock,design,bench` on both levels and the mutant
check on the top, takes the slice through global placement and scan
stitching, proves that netlist equal to the RTL, runs `signoff run --early`
on both levels, and checks the placed slice against its floorplan and scan
targets, with that check's own self-test. The last line reads
`ci: N passed, N failed`.

`make signoff` rebuilds both levels from the RTL to GDS and runs the sign-off
command on each and the project's own checks (`make own-checks`: scan shift
through every chain, unknown control outputs after reset, flat timing across
the hierarchy, utilization, SLVT share, clock skew and cell counts). Each
stage is redone only when the content of its inputs has changed.
