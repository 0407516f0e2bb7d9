Fluting-SVR changes
===================

Each release of Fluting-SVR is one commit of this repository from which a
clean ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every layout from the
RTL and signed it off. The table gives what each release changed for a chip
team that takes the block.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - release
     - commit
     - change
   * - 1.0
     - 338f564
     - First release of both steppings, A (range predicates) and B (IN-list
       predicates as well), in the same outlines, pins and pin order. B's
       slice utilization at placement was 49.1% against its bound of 48%.
   * - 1.1
     - b4f2d19
     - B only. Code 0 of an IN-list is carried as both bounds of the entry,
       so a slice stores and compares only codes 1 to 3 (slice at 47.9%).
       B's slice and top were laid out again (runs B-s2 and B-t5), with
       2,320 hold cells at the top instead of 4,031. The ports behave as in
       release 1.0, and A's builds are those of release 1.0 byte for byte.
   * - 1.2
     - 3aaabf5
     - Verification only. The interface gives the exact time of a pass for
       any bank pattern, and the bench holds every batch to it. RTL and
       layouts of both steppings are those of release 1.1.
   * - 1.3
     - aa1e5dd
     - ECO 1 on both steppings, at revision 1: ``LOAD_ERRORS`` and the
       revision field at the top, and a slice that takes a short load batch
       without stalling. Both were made on release 1.2's routed layouts
       with every placed cell, the clock trees, the outlines and the pins
       kept. Releases 1.0 to 1.2 stay buildable and unchanged.
   * - 1.4
     - 878059c
     - B-LP: stepping B at revision 1 built again from its RTL for power,
       with a clock gate in front of each memory, in A's outlines, pins and
       pin order. On the sign-off workload its slice draws 32.3 mW and its
       top 275.8 mW, 42% and 41% below B at revision 1. A, B and the ECO 1
       builds are those of release 1.3 byte for byte.

Release run of 1.4
------------------

Release 1.4 adds B-LP to the builds of release 1.3. Its release run, ``make
signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 878059c with an
empty build folder, ran from 23:42 to 03:16 UTC and gave SIGNOFF PASS on all
ten configurations: slice-a, slice-b, slice-a-eco1, slice-b-eco1,
slice-b-lp, top-a, top-b, top-a-eco1, top-b-eco1 and top-b-lp. The slices
ran two at a time and the tops one at a time. The project's own checks of
both steppings, of both ECO 1 steppings and of B-LP passed. ``make
check-a-unchanged``, ``make check-b-unchanged`` and ``make
check-eco1-unchanged`` found A's builds equal to release 1.0's, B's to
release 1.1's and the four ECO 1 builds to release 1.3's. The excerpts are
``runs/release-1.4.txt`` and ``runs/own-checks-a.txt``, ``-b.txt``,
``-eco1-a.txt``, ``-eco1-b.txt`` and ``-lp.txt``. Until 01:55 UTC record
runs of ECO 2, its hand-offs and CI ran beside it, at a lower priority for
the kernel's out-of-memory killer. The builds of release 1.4 do not have
ECO 2 and keep its fault (Known issues, below).

Release run of 1.3
------------------

Release 1.3 ships both steppings in two revisions, as released before
(revision 0) and with ECO 1 (revision 1). Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit aa1e5dd with an empty
build folder, gave SIGNOFF PASS on slice-a, slice-b, slice-a-eco1,
slice-b-eco1, top-a, top-b, top-a-eco1 and top-b-eco1. The slices ran two at
a time and the tops one at a time. The project's own checks of both
steppings and of both ECO 1 steppings passed, and ``make check-a-unchanged``
and ``make check-b-unchanged`` found A's builds equal to release 1.0's and
B's to release 1.1's. The excerpt is ``runs/release-1.3.txt``. The own
checks' excerpts (``runs/own-checks-*.txt``) now hold release 1.4's run,
which gave the same figures on the same layouts.

The record runs of the four ECO 1 configurations (``--record``, rows in
``runs/signoff.csv``, excerpts ``runs/signoff-*-eco1.txt``) ran on the same
layouts before the release run, and the release run's record checks found
their figures within 2%. ``signoff/pending`` is empty. An earlier candidate,
commit 185e326, was not released because top-a-eco1 failed its gate
simulation on two bench runs (``runs/release-1.3-candidate.txt``). The
cause was the short-batch stall (Known issues, below), which ECO 1's slice
change then removed.

CI on a clean clone with an empty HOME gave ``ci: 31 passed, 0 failed`` in
13 min 15 s on commit 3a6c856, whose CI steps and their inputs are those of
the release commit.

ECO 1 in release 1.3
--------------------

ECO 1 counts load batches whose beat count at ``ld_last`` differs from the
count that ``ld_rows`` asks for (*Fluting-SVR interface*, ECO 1). A part with
it reads 1 in ``CONFIG[19:16]``, and a released part reads 0 there, so
software can tell the two apart before it reads ``LOAD_ERRORS``, which reads 0
on a released part because the address was unlisted. Inside each slice, the
issue window counts a read word's slots only up to the first empty one, so a
batch of fewer than ``ceil(R / 16)`` beats no longer stalls the slice and
needs no warm-up. Such a batch still ends at ``ld_last`` and sends its result
beats, which can name rows that were never loaded. Nothing else changes at
the ports.

The way both changes were made is set out in *Fluting-SVR specification*,
ECO 1. The slice change is the RTL patch
``eco/eco1-slice.patch`` and the hand-written netlists
``eco/eco1-slice-a-netlist.v`` and ``eco/eco1-slice-b-netlist.v`` (25 cells
each), which ``flow/slice/eco1.tcl`` adds to the final slices (runs c5 and
B-s2, ``make final-slice-eco1-a`` and ``-b``). The top change is
``eco/eco1-rtl.patch`` with the netlist ``eco/eco1-netlist.v``, which
``flow/top/eco1.tcl`` adds to the final tops (runs tJ and B-t5, ``make
final-top-eco1-a`` and ``-b``) with the changed slices' views in place of
the released ones. The patches apply to A's sources, and to B's after B's
patches. The two ECO stages share their placement into fill, fill handling,
repair, final views and change count (``flow/eco_steps.tcl``).

Each changed level is signed off by a configuration of its own
(``signoff/slice-eco1.toml`` and ``signoff/top-eco1.toml``, with ``-D
stepping=b`` for B). It holds the level's limits, a frozen check of pins,
pin order, outline, placement and clock tree against the released final
layout, and the plan's cell goals. No cell may be moved, removed or
resized, and at most 60 cells may be added to a slice and 400 to a top. For
integration ECO 1 means the following.

.. list-table::
   :header-rows: 1

   * - item
     - A with ECO 1
     - B with ECO 1
   * - cells added to each slice, fill aside (none moved, removed or resized)
     - 25
     - 25
   * - cells added to the top, fill aside (none moved, removed or resized,
       plan at most 400)
     - 339
     - 282
   * - scan chain 17 (``clk``, top level)
     - 843 flops (817 before)
     - 888 flops (862 before)
   * - slice sign-off: setup at SS / hold at FF
     - +55.1 ps / +12.1 ps (as before)
     - +50.8 ps / +12.1 ps (+53.1 / +12.1 before)
   * - top sign-off: setup at SS / hold at FF
     - +18.4 ps / +5.1 ps
     - +13.9 ps / +4.8 ps
   * - sign-off with ``--release``: slice / top
     - SIGNOFF PASS, 30 / 31 checks
     - SIGNOFF PASS, 30 / 31 checks
   * - frozen check: pins, pin order, outline, placement, clock tree
     - PASS at both levels
     - PASS at both levels
   * - flat timing with the changed slices: setup at SS / hold at FF
     - +8.7 ps / +5.1 ps
     - +7.7 ps / +4.8 ps
   * - flat timing in shift mode: setup at SS / hold at FF
     - +5,136.0 ps / +5.1 ps
     - +5,135.4 ps / +4.8 ps
   * - gate simulation of the top from random contents
     - 24 of 24
     - 24 of 24
   * - power estimate of the top (sign-off)
     - 462.9 mW (462.7 before)
     - 465.3 mW (465.2 before)
   * - hand-off
     - ``make handoff-eco1-a``
     - ``make handoff-eco1-b``

The figures are those of release 1.3's run. The run records *ECO 1 on the
released slices* and *ECO 1 on the released tops* give the cells added and
removed, the paths of the new logic with their slack, and the figures
before and after. Port budgets, clocks, resets, pins and the floorplan are
those of release 1.2. The slices' LEF abstracts are release 1.2's byte for
byte, and their timing views differ from release 1.2's by at most 0.21 ps
(A) and 3.2 ps (B), as ``make check-eco1-slice-views`` shows (it has a
self-test). Scan test patterns must follow chain 17's new length.

Closed and open at release 1.3
------------------------------

Closed are the RTL, bench and model of both steppings (B as the patches in
``eco/``) and of ECO 1, both levels of both steppings from RTL to GDS with
their sign-off, and ECO 1 on both slices and both tops, each signed off,
with the short-batch stall removed at its cause in the slice. The following
were also closed on the way:

- B's slice utilization, 47.9% against 48%, with a margin of 7.2 um2
- the top's static drop, 1.55% on VDD and 1.41% on VSS against 2%, and
  1.85% with A's slice (0.30%) and 1.92% with B's (0.37%), after the grid
  was redesigned from the drop's breakdown (runs tD and tE, run record *Top
  grid from the drop's breakdown*)
- hold, fixed at its causes (run record *Hold at its cause*)
- B's flat hold and setup at the ports, by a larger hold margin on the
  paths from the inputs in the top's repair (runs tI, tJ, B-t2 and B-t3) and
  by the setup ECO stage (runs B-t4 and B-t5)
- the clusters' sizes against the plan, and B in A's frozen outlines, pins
  and pin order
- the hand-off views of both steppings and of both ECO 1 tops
- the pass time with bank conflicts and its check
- the code words' reset cases (*Fluting-SVR verification*, Resets)
- every finding of the plan reviews (*Fluting-SVR design review*)
- the top picture, which shows the floorplan
- ``make prove-survivors``, which counts the expected-open case apart (18
  proved and 1 open for each stepping)
- the short-batch stall's exact condition and a warm-up that prevents it,
  shown at RTL on all four tops and resting on proofs of the slice's vector
  words, identity words and issue window
- CI on a clean clone with an empty HOME (Release run of 1.3)

Open at release 1.3:

- ECO 1's clock leaf rule measured a leaf only by its own flops. Measured at
  every endpoint that they clock (``scripts/eco1_leaves.tcl``), five of the
  joined leaves (four on A, one on B) held 5.3 to 10.5 ps of hold at FF
  before the change, under the plan's 15 ps, and at least 7.1 ps after it.
  Two stricter rules were tried on A. They moved the count flops to leaves
  34 to 67 um away, where the clock slew at TT reached 61 to 63.5 ps against
  sign-off's 60 ps, so the change was kept as it was (run record *ECO 1 on
  the released tops*, Clock leaves). A's count flops on
  ``clknet_leaf_3_clk`` still hold its worst new setup path. Both tops meet
  their limits.
- The ECO plan's allowance was raised from 300 to 400 cells after the first
  layout needed 339.
- B's top had 4,031 hold cells in release 1.0 (B-t3) and has 2,320 since
  release 1.1 (B-t5), against A's 2,287. The excess came from the reg_clk
  balance, which left reg_clk 18.3 ps early at FF in B-t3, because the gap
  between the trees scaled differently between corners from the delay
  buffers that close it. In B-t5 the gap scales as the buffers do, and the
  balance ends within 1.1 ps at both corners. The clock trees and the
  crossing were not changed. A trial on B-t3 with one more balance buffer
  saved 73 hold cells for 15 ps of setup on the crossing, and the balance
  stays exposed to such a gap (run record *B's slice within 48% and B's top
  at release 1.1*, Hold cells).
- The sign-off's mutant check still lists survivors, two in each top's draw
  and two in each slice's, because its own proof does not decide them. The
  project's proofs of them start from all flops at zero, as the sign-off's
  proof does, not from an arbitrary power-up state. They are composed from
  proofs of single units whose assumptions other proofs discharge
  (*Fluting-SVR verification*, Mutants). The report flag's mutant is proved
  in the form that the slice's draw takes, in all eight slices. In one slice
  alone it moves the reorder unit's arbiter and its proof fails (listed in
  ``tests/formal/open.txt``), a case that no draw makes.
- The bench holds a batch behind the batch before it only to at most 4
  cycles after that batch's last beat. The design reaches this, but it was
  measured, not proved. Batches whose predicate order the bench cannot know
  are held to the range over all orders.
- B's slice keeps 7.2 um2 under its bound, less than the spread of about
  15 um2 that synthesis gave between small changes of B's slice logic, so
  any later change there needs the size check again. ECO 1 adds 2.52 um2 of
  cells to each slice after routing. The own size check judges placement
  and was not run on the changed slices. Sign-off's size check passed.
- The pass bound at revision 1 is proved on the issue window alone and
  checked in RTL simulation, not at gate level. Slot 0 forced valid, a
  mutant of the new chain, passes every simulation and rests on the proof.
- In B's changed slice, sign-off finds 2.3 ps less setup on an input path
  that does not pass through the new cells, because the register whose
  clock arrival its input delay counts from moved 2.5 ps later. This was
  traced after the release (run record *ECO 1 on the released slices*,
  Reference register of B's input budget): the pick of that register is a
  tie within 9 fs at SS, which the ECO's new wires beside clock wires
  flipped, and 2.27 of the 2.3 ps are the change of reference.

Low-power build of B (for release 1.4)
--------------------------------------

B-LP is stepping B at revision 1 built again for power, with the same
ports, registers, ``ID`` and revision as B with ECO 1 (*Fluting-SVR
specification*, Low-power build of stepping B). Each memory in the slice
now has a clock gate opened by its enable, and bits 14 to 10 of each vector
slot, never read, repeat row bits so that they need no tie cells
(``eco/lp-slice.patch``, after B's and ECO 1's patches). Both levels are
laid out whole from that RTL in A's outlines, pins and pin order
(``make final-top-lp``), and signed off as ``slice-b-lp`` and
``top-b-lp``. The bench, its patches and the cases are locked for this
build and unchanged. A, B and the ECO 1 builds are unchanged byte for byte
(``make check-a-unchanged``, ``check-b-unchanged``,
``check-eco1-unchanged``).

On the sign-off workload the slice draws 32.33 mW against 55.94 mW
(-42.2%) and the top 275.8 mW against 465.3 mW (-40.7%), both far under the
targets of 50.3 and 418.8 mW (record runs at commit a2f6769, run record
*B-LP: power of stepping B at revision 1*). The figures rest on
typical-only memory views and stated memory powers and are estimates.

A first release run of 1.4 (``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit a2f6769 with an empty build folder) gave SIGNOFF PASS
on nine of the ten configurations: slice-a, slice-b, slice-a-eco1,
slice-b-eco1, slice-b-lp, top-a, top-b, top-a-eco1 and top-b-eco1. The
machine's disk then filled while top-b-lp wrote its layout export, so
top-b-lp ended in errors and the own checks and the three unchanged checks
that follow wrote nothing (``runs/release-1.4-attempt.txt``). It is not a
release. ``make signoff`` now stops before it starts when less than
``SIGNOFF_DISK_GB`` are free under ``build/`` (``make signoff-disk``), 45 GB
at commit 878059c and 65 GB with ECO 2's six builds.

A second release run of 1.4, on commit 878059c, gave SIGNOFF PASS on the
five slices and top-a. The kernel's out-of-memory killer then ended
top-b's sign-off (a 12.7 GB process) while record runs of ECO 2 and a CI
run ran beside it, and the run was stopped
(``runs/release-1.4-attempt-2.txt``). It is not a release either. The
third run is release 1.4 (Release run of 1.4, above).

Open with B-LP:

- ``reg_clk`` is balanced against ``clk`` to 20.3 ps late at SS and
  21.5 ps early at FF in B-LP's top, where B-t5 balanced to within 1.1 ps,
  and the top holds 4,175 hold buffers against B-t5's 2,320. Timing holds
  at both corners, but this is the exposure that B-t3 showed.
- Flat hold at FF is +0.7 ps, from ``res_ready`` to the result merge.
- B-LP's slice uses 2,917.6 of the 2,917.7 um2 that 48% allows at
  placement.
- B-LP's top places 32,639 cells against the plan's 30,000 for a top
  (+8.8%, B-t5 +1.9%), most of them hold buffers from the balance above.
  The size check judges the cluster, which stays 8,905 cells under its
  222,000, and reports the level figures against the plan.

ECO 2 (after release 1.4)
-------------------------

ECO 2 mends the load writer of the slice (*Fluting-SVR specification*,
ECO 2). A batch of more than 256 beats wrote beat ``256 + k`` over the rows
of beat ``k``, so such a batch lost its first rows. With ECO 2 its beats
from 256 on write no bank, and every row that it sent reaches the result.
It is made on the routed slices of A and B at revision 1 and of B-LP, 15
cells each with nothing moved, removed or resized (``eco/eco2-slice.patch``,
``eco/eco2-slice-netlist.v``, ``flow/slice/eco2.tcl``, ``make
final-slice-eco2-a``, ``-b``, ``-lp``). The tops keep their layouts and take
the changed slices (``make final-top-eco2-a``, ``-b``, ``-lp``). Each build
has its own sign-off configuration (``slice-a-eco2``, ``slice-b-eco2``,
``slice-b-lp-eco2``, ``top-a-eco2``, ``top-b-eco2``, ``top-b-lp-eco2``),
the slices with a frozen check against the layout that ECO 2 starts from,
and
the bench gains the case ``long_batches``, which fails on every build
without the mend. The figures are in run record *ECO 2: the load writer on
the revision 1 and B-LP slices*.

Known issues
------------

In releases 1.0 to 1.2 (revision 0), a load batch of fewer than
``ceil(R / 16)`` beats can stall the slice that takes it (*Fluting-SVR
interface*, Load stream). The slice reads words of its selection vector that
the missing beats would have written, and where such a word still holds
power-up contents the issue window can wait for ever. The load stream then
stops when that slice's turn comes, until a core reset. Well-formed streams,
and batches one beat short or long, are not affected. One whole batch of
1,024 rows to each slice after power-up prevents the stall for good, and a
core reset alone does not. The cause, the check that shows both at RTL on
both steppings and the proofs behind the warm-up are in *Fluting-SVR
verification*, ECO 1. Release 1.3 removes the stall.

In every build without ECO 2 (releases 1.0 to 1.4: revision 0 of both
steppings, and revision 1 and B-LP as released in 1.3 and 1.4), a load
batch of more than 256 beats is written over its own first rows (beat
``256 + k`` over the rows of beat ``k``), and its results miss them. Such a
batch is a protocol error, and well-formed streams are not affected. At
revision 1 ``LOAD_ERRORS`` counts it. No register tells a build with ECO 2
from one without (*Fluting-SVR integration*, ECO 2).

