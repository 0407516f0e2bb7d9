# Fluting-SVR

Fluting-SVR is the late-filter selection-vector rebaser of a query
accelerator: one filter cluster, built in ASAP7 for 1.125 GHz. Table batches
of up to 1,024 rows arrive on a 512-bit load stream, eight identical slices
run a program of up to eight predicates over them, and the indices of the
surviving rows leave on a 128-bit result stream. Each slice is a hardened
partition with eight 256x64 bank macros and two 64x256 vector macros. The
program is written over AXI4-Lite, and a reorder unit re-sorts the predicates
by cost over rejection rate every 16 batches.

It comes in two steppings in the same outlines and pins. Stepping A runs
range predicates. Stepping B adds IN-list predicates, each matching one
column against four 32-bit dictionary codes, built as patches in `eco/` on a
copy of A's sources.

![top level](doc/images/top.png)

The top level of stepping A (461.4 x 374.2 um) in the final layout of run tJ,
which release 1.2 ships. The eight slices are drawn as block outlines in two
rows of four, with the lower row mirrored (the corner marks show the
orientation). The standard cells of the spine lie between the rows and hold
the load, result, register and program logic, and a thin column of cells runs
between the two middle slices of each row. Wires, fill and the supply grid are
not drawn.

![slice](doc/images/slice.png)

The slice of stepping A (100.4 x 150.1 um): the eight banks in facing pairs
at the top, the crossbar and lanes between the pairs, the two vector macros
with the issue unit and compactor between them, and the port registers along
the pin edge at the bottom.

## Status

Release 1.2 is commit 3aaabf5. `make signoff SIGNOFF_FLAGS=--release` ran in
a clean clone of that commit with an empty build folder: it rebuilt both
levels of both steppings from the RTL and gave SIGNOFF PASS with `--release`,
record check included, on slice-a, top-a, slice-b and top-b, with nothing on
the pending list (`signoff/pending`). A's netlists, DEF and GDS equal those
of a clean clone of release 1.0 byte for byte, and B's those of release 1.1
(`make check-a-unchanged`, `make check-b-unchanged`). B's frozen check passes
at both levels against A's final layouts, and the project's own checks of
both steppings pass. Excerpts: `runs/release-1.2.txt`,
`runs/own-checks-a.txt`, `runs/own-checks-b.txt`.

Release 1.2 changes the verification only; the RTL and layouts of both
steppings are those of release 1.1. The interface now gives the exact time
of a pass for any bank pattern (*Fluting-SVR interface*, Pass timing), the
model computes it for every pass of the committed cases, and the bench holds
every batch of every run to it in both steppings. That check catches the
mutant of the vector reader that survived release 1.1, so the slice's draw
now catches 30 of 30. B's bench gained the four reset cases of the code
words from the review of B's plan (BR-5). The other four survivors are each
proved to leave the ports unchanged (`make prove-survivors`,
`runs/survivor-proofs.txt`). The list of open items is back in
`signoff/pending`, where the hand-off sheet names it (BR-10).

Closed: the RTL, bench and model of both steppings (B as the patches in
`eco/`); both levels of both steppings from RTL to GDS and their sign-off;
B's slice utilization (47.9% against 48%, with a margin of 7.2 um2); the
top's static drop (1.55% on VDD and 1.41% on VSS against 2%, 1.85% with A's
slice's 0.30% and 1.92% with B's 0.37%, after a grid redesign from the drop's
breakdown, runs tD and tE); hold fixed at its causes (record c5-tF-tH); B's
flat hold and setup at the ports, by a larger hold margin on the paths from
the inputs in the top's repair (runs tI, tJ, B-t2, B-t3) and the setup ECO
stage (B-t4, B-t5); the clusters' sizes against the plan; B in A's frozen
outlines, pins and pin order; the hand-off views of both steppings (`make
handoff-a`, `make handoff-b`, built in release 1.1's clone with 26 views
each, from the same layouts); the pass time with bank conflicts and its
check; the code words' reset cases (`doc/verification.rst`, Resets, a reset
matrix of every reset test); every finding of the plan reviews
(`doc/design_review.rst`); CI on a clean clone with an empty HOME
(`ci: 16 passed, 0 failed` on commit 3aaabf5).

Open:

- B's top had 4,031 hold cells in release 1.0 (B-t3) and has 2,320 since
  release 1.1 (B-t5), against A's 2,287. The excess came from the reg_clk
  balance, which left reg_clk 18.3 ps early at FF in B-t3 because the gap
  between the trees scaled differently between corners from the delay
  buffers that close it. In B-t5 the gap scales as the buffers do, and the
  balance ends within 1.1 ps at both corners. No change to the clock trees or
  to the crossing was made: a trial on B-t3 with one more balance buffer
  saved 73 hold cells for 15 ps of setup on the crossing, and the balance
  stays exposed to such a gap (run record B-s2-B-t5, Hold cells).
- The sign-off's mutant check still lists four survivors in each stepping,
  two in the top's draw and two in the slice's, because its own proof does
  not decide them. The project's proofs of them start from all flops at
  zero, as the sign-off's proof does, not from an arbitrary power-up state,
  and they are composed from proofs of single units whose assumptions other
  proofs discharge (`doc/verification.rst`, Mutants). The report flag's
  mutant is proved in the form that the slice's draw takes, in all eight
  slices; in one slice alone it moves the reorder unit's arbiter and its
  proof fails (listed in `tests/formal/open.txt`), a case that no draw makes.
- The bench holds a batch behind the batch before it only to at most 4
  cycles after that batch's last beat, which the design reaches but which
  was measured, not proved. Batches whose predicate order the bench cannot
  know are held to the range over all orders.
- B's slice keeps 7.2 um2 under its bound, less than the spread of about
  15 um2 that synthesis gave between small changes of B's slice logic, so
  any later change there needs the size check again.

### ECO 1, in progress toward release 1.3

ECO 1 adds `LOAD_ERRORS` at 0x01C, a count of malformed load batches, and
a revision field in `CONFIG[19:16]` to both steppings, as a late change made
on the routed tops of release 1.2 with every placed cell, the clock trees,
the outline and the pins kept (*Fluting-SVR interface*, ECO 1;
*Fluting-SVR specification*, ECO 1). The RTL and the bench's cases are the
patches `eco/eco1-rtl.patch` and `eco/eco1-bench.patch`, which apply to A's
sources and to B's after B's patches. The layout change is the hand-written
netlist `eco/eco1-netlist.v`, which `flow/top/eco1.tcl` makes on each
released top (`make final-top-eco1-a`, `make final-top-eco1-b`). Each
changed top has its own sign-off configuration (`signoff/top-eco1.toml`,
with `-D stepping=b` for B) with the top level's limits, a frozen check
against the released final layout and the cell goals of the plan.

![top of A with ECO 1](doc/images/top-eco1-a.png)

Stepping A's top with the cells that ECO 1 added in red: the beat check and
count along the upper edge of the spine, between the west stage's row flops
and the read data flops, and the word decoders with their hold cells beside
the AXI address pins at the top edge.

Closed at this commit, from the layouts built with the scripts of commit
693dc7e:

- top-b-eco1: SIGNOFF PASS (`--record`, 30 checks), with frozen placement
  and clock tree, equivalence with the patched RTL's synthesis, gate
  simulation 24 of 24, setup +13.9 ps at SS, hold +4.8 ps at FF, 465.6 mW,
  282 cells added and none moved, removed or resized
  (`runs/signoff-top-b-eco1.txt`);
- top-a-eco1: SIGNOFF PASS (`--record`, 30 checks) with the same checks,
  setup +18.4 ps at SS, hold +5.1 ps at FF (as tJ), 463.1 mW, 339 cells
  added and none moved, removed or resized (`runs/signoff-top-a-eco1.txt`);
- the own checks of both changed clusters: scan shift through all 24
  chains (chain 17 grows by 26 flops), no unknown control output after
  reset, and flat timing with the released slices (A +7.6 / +5.3 ps, B
  +8.0 / +4.8 ps), `make own-checks-eco1-a`, `make own-checks-eco1-b`;
- the plan's review (`doc/design_review.rst`, ER-1 to ER-12), the model's
  count, the wrap of the count (proved by `make prove-load-errors-wrap`),
  the mutant and coverage checks of both changed tops (28 of 30 and 20 of
  20, the survivors the two proved ones);
- the hand-off views of both changed tops (`make handoff-eco1-a`,
  `make handoff-eco1-b`: 26 views each, all 12 SDC files passing their
  check);
- CI runs lock, design and bench of both changed tops (`ci: 18 passed, 0
  failed` on commit 86b3660, from a clean clone with an empty HOME);
- the top picture now shows the floorplan, and `make prove-survivors`
  counts the expected-open case apart (18 proved, 1 open per stepping).

Open:

- release 1.3: the one `make signoff SIGNOFF_FLAGS=--release` of all six
  configurations from a clean clone has not run. `make signoff` builds and
  signs off the changed tops since commit 894a619 but has not been run
  whole since, and the excerpt script does not yet keep their logs;
- the run record `runs/eco1-a-b.rst` and the integration notes' ECO 1
  section hold the stage's and the own checks' figures; the clock leaf rule
  let five leaves through unmeasured (a slice's clock pin, clock gates and
  tree buffers among their sinks), which costs A setup on four count flops;
- the review's bench cases for ER-4 to ER-8 (`reset_sweep`, `continuation`,
  `back_to_back`, `overruns`, `row_counts`, `held`) pass in RTL on both
  steppings (`make ci-bench-top-eco1-a` and `-b`, 12 of 12 runs each) but
  have not run at gate level or under the mutant and coverage checks; the
  sign-off records above were made with the bench before them;
- the plan's allowance was raised from 300 to 400 cells after the first
  layout needed 339.

Release 1.2 below is unchanged by this work: `make check-a-unchanged` and
`make check-b-unchanged` passed after the released tops were rebuilt at
commit 520b7e4.

## Targets and results

Figures come from the release run of commit 3aaabf5 (Status): the whole
sign-off runs slice-a, top-a, slice-b and top-b with `--release`
(`runs/release-1.2.txt`; rows in `runs/signoff.csv` from the record runs of
the same layouts, whose figures the release run's record checks found
unmoved, excerpts in `runs/signoff-*.txt`) and the project's own
checks on the same databases with the release run's parasitics
(`runs/own-checks-a.txt`, `runs/own-checks-b.txt`). The layouts are those of
runs c5 and tJ (A, as in release 1.0) and B-s2 and B-t5 (B), which the
release run rebuilt byte for byte. Utilization and
cells are the size check's. Power and drops rest on the memories'
typical-only views and stated powers, so they are estimates. Flat figures are
the own flat timing check's.

| target (the specification's) | slice A | top A | cluster A | slice B | top B | cluster B |
|---|---|---|---|---|---|---|
| clock 1.125 GHz (889 ps): setup slack at SS | +55.1 ps | +18.4 ps | flat +9.8 ps | +53.1 ps | +14.1 ps | flat +8.1 ps |
| hold slack at FF | +12.1 ps | +5.1 ps | flat +5.1 ps | +12.1 ps | +4.8 ps | flat +4.8 ps |
| shift mode (10 ns), flat: setup at SS / hold at FF | | | +5,311.4 ps / +5.1 ps | | | +5,304.5 ps / +4.8 ps |
| placed cells (plan A 22,000 / 30,000 / 206,000; B 26,000 / 30,000 / 222,000) | 19,798 | 27,761 | 186,145 | 22,339 | 30,559 | 209,271 |
| slice utilization at placement (A 44%, B at most 48%) | 44.6% | | | 47.9% | | |
| SLVT share at most 25% | 4.3% | 10.8% | 5.3% | 7.8% | 10.7% | 8.2% |
| static drop: 1% slice, 2% top, 3% together (worst rail) | 0.30% | 1.55% | 1.85% | 0.37% | 1.55% | 1.92% |
| power, estimate (typical memory views) | 55.9 mW | | 462.7 mW | 56.0 mW | | 465.2 mW |
| routing layers: M1 to M6 (slice), M1 to M7 (top) | M2 to M6 | M2 to M7, supplies to M9 | | M2 to M6 | M2 to M7, supplies to M9 | |
| lanes 6 to 8 | 8 | | | 8 | | |
| pass_cycles x lanes at most 1,031 | | 128 x 8 = 1,024 | | | 128 x 8 = 1,024 | |
| IN-list pass_cycles x lanes at most 1,031 (B) | | | | | 128 x 8 = 1,024 | |
| turnaround at most 12 cycles | | 10 | | | 10 | |
| load of a 1,024-row batch at most 256 cycles | | 256 | | | 256 | |
| outline, pins and pin order of B equal to A's | | | | frozen check PASS | frozen check PASS | |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | | SIGNOFF PASS | SIGNOFF PASS | |

## Documents

- `doc/specification.rst`: the design, its pipeline, clocks, resets, floorplan,
  the derivation of the main sizes and stepping B's plan.
- `doc/interface.rst`: ports, register map, protocols and what happens where
  requests meet, for both steppings.
- `doc/integration.rst`: what chip integration needs: clocks, resets, port
  budgets, power and drop, scan, estimates, hand-off views, and how to choose
  A or B, with the two side by side.
- `doc/verification.rst`: the bench, the model, mutants, coverage and the
  project's own checks.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/table.rst`: every flow run that decided something, with its record.
- `tools/README.rst`: the tools the flow runs on, their versions and which
  tool runs each step.

## Building and testing

The project needs the ASAP7 kit and the flow scripts' platform (under
`$FLOW_HOME`), OpenROAD, Verilator, KLayout's Python module, Python 3,
`patch`, the tools named in `tools/README.rst`, and the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, regenerates the test cases and compares them,
runs `signoff run --only lock,design,bench` on both levels of both steppings,
the coverage check on both levels and the mutant check on both levels of A,
takes the slice through global placement and scan stitching, proves that
netlist equal to the RTL, runs `signoff run --early` on both levels, and
checks the placed slice against its floorplan and scan targets, with that
check's own self-test. The last line reads `ci: N passed, N failed`.

`make signoff` rebuilds both levels of both steppings from the RTL to GDS
(A into `build/slice` and `build/top`, B into `build/b`), runs the sign-off
command on all four (`SIGNOFF_FLAGS=--release` for a release, `--record` to
renew `runs/signoff.csv`; the two do not combine), and
then the project's own checks of each stepping (`make own-checks`,
`make own-checks-b`: scan shift through every chain, unknown control outputs
after reset, flat timing across the hierarchy in both modes at SS and FF, and
the size check: cells against the plan, utilization, SLVT share, clock
delays and port-register skew). Each stage is redone only when the content
of its inputs has changed. `make handoff-a` and `make handoff-b` write the
hand-off views of each stepping into `build/handoff/a` and `build/handoff/b`
(see `doc/integration.rst`, Hand-off views). `make pictures` draws the
pictures above from the final layouts. `scripts/release_excerpt.sh LOGS
COMMIT RELEASE` writes the excerpts kept in `runs/` (`release-N.txt`,
`own-checks-a.txt`, `own-checks-b.txt`) from the logs of a `make signoff`
run. `make check-a-unchanged` and `make check-b-unchanged`, which `make
signoff` runs last, compare A's netlists, DEF and GDS with those of release
1.0 and B's with those of release 1.1. `make prove-survivors` runs the
proofs that four survivors of the sign-off's mutant check leave the ports
unchanged (`tests/formal/README.rst`), on both steppings' RTL, in about five
minutes, and `make prove-survivors-selftest` shows each proof failing on a
bad input.
