Fluting-SVR design review
=========================

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through it later. Each row is a case that
was shown to break the plan as first written, the change made for it and the
test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A macro clock that arrives late makes hold worse by the same amount.
       At FF a flop gives 28 to 45 ps of clock-to-output against 55 ps of
       derated macro hold plus 8 ps of uncertainty, so a clock 40 ps late
       needs two or more hold cells on each of 1,120 macro inputs of a slice.
     - high
     - The macros' clock pins are fed about 30 to 40 ps early on a branch of
       their own. Stages V0, A and W carry only wire and absorb it. V1 and R
       gain it.
     - slice runs c1 to c4: memories 44.5 ps ahead at FF, hold into them
       +22.0 ps, 3,058 hold cells in the slice
   * - DR-2
     - A pointer-selected mux between the result flops and ``res_data`` costs
       70 to 200 ps of the 284 ps left after the 578 ps output delay and the
       27 ps uncertainty.
     - medium
     - ``res_valid``, ``res_data`` and ``res_last`` come straight from flops.
       ``res_ready`` reaches only their clock-gate enable and the valid flops.
       Port registers are held within 30 ps of the mean clock arrival.
     - bench run ``stall``; top run tB: port registers within 13.4 ps of
       the mean arrival, slack and clocks checks pass
   * - DR-3
     - Two AXI writes move a predicate from [0, 99] to [1000, 1099]. A slice
       that reaches a batch boundary between them runs with low = 1000 and
       high = 99 and returns no rows, which neither program gives.
     - high
     - Shadow program and a commit register. The distributor copies only a
       committed program, whole, at each slice's next boundary. A commit
       restarts the reorder window.
     - bench run ``commit``
   * - DR-4
     - After a re-sort, batches still in flight run the old order, so counts
       summed by table position go to the wrong predicates. With P rejecting
       50% and Q 90% the order flips at every fold.
     - medium
     - Each table entry carries its program index and the slices report
       counts by program index.
     - bench run ``reorder``
   * - DR-5
     - The top level left reset before the slices behind a registered reset
       tree, so a beat accepted in the first cycle after reset was lost. A
       core reset alone also cleared every slice's table while the register
       file kept the program.
     - medium
     - The top level's core logic leaves reset from the last tree stage, on
       the slices' edge. After a core reset the program is copied into every
       slice before ``ld_ready`` rises.
     - bench runs ``core_reset`` and ``both_resets``
   * - DR-6
     - A predicate that evaluated no rows has every cross-product 0 and ties
       with all, and costs read over several cycles can change during a sort.
     - medium
     - The key is defined for no rows evaluated and for none rejected, ties
       keep the current order, and each sort works on a snapshot.
     - bench run ``reorder`` and the model's unit tests
   * - DR-7
     - ``LANES`` set from the synthesized cell count lands 5 to 10% high once
       hold, clock and repair buffers are placed.
     - medium
     - Cells are counted at the first synthesis and at the first placement
       with the clock tree and hold repair, and ``LANES`` is set from the
       placed count.
     - the lane-count record in the runs: 209,464 cells with eight lanes
       against about 201,000 with seven
   * - DR-8
     - A bound of 140 cycles on a 1,024-row pass let a window that loses three
       cycles pass, and no figure reported the 256-cycle load.
     - medium
     - ``turnaround_cycles`` from a 1-row batch, ``pass_cycles`` as the
       1,024-row growth less the 1-row growth plus one, ``load_cycles`` from
       the sustained run.
     - bench run ``workload`` (figures checked against the locked goals)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The old program enables predicates 0 and 1. A sort starts after the
       16th batch, and a commit of a program that also enables predicate 2
       arrives before it ends. If the sort is not cancelled it installs the
       order 1, 0 and predicate 2 never runs until a later sort.
     - high
     - A commit abandons a running sort and discards its result, and the
       order becomes the new program's own. Program and order reach a slice
       together and never during a copy.
     - bench run ``reorder`` (commit swept across the sort)
   * - SR-2
     - Software commits Q while every slice is idle with P and starts loading
       at once. A table copy takes 24 cycles, in which eight 1-row batches can
       be accepted, so the first batches could still run P.
     - high
     - A batch whose first beat is accepted after the commit's write response
       runs the new program. ``ld_ready`` is held before a first beat until
       the target slice's copy is complete.
     - bench run ``commit`` (eight 1-row batches right after a commit)
   * - SR-3
     - ``reg_rst_n`` falls just before a ``reg_clk`` edge. Flops with a
       synchronous reset behind an asynchronously cleared synchronizer can
       capture a partial reset, and the core could see a false commit or a
       partly cleared program.
     - high
     - Both resets are sampled by two plain flops of their own domain for
       assertion as well as release, and those cycles are in the minimum
       reset length.
     - bench run ``reg_reset``; sign-off's crossings check on both levels
   * - SR-4
     - All slices run P when Q is committed. Their counts would join Q's
       window, so a predicate that rejects nothing under Q could look like it
       rejects 45% and sort first.
     - medium
     - A commit marks every slice as reporting stale counts until its new
       table is written, and a stale slice's counts and batch ends are left
       out of the window.
     - bench run ``commit`` (ORDER after 16 batches under Q)

Review of stepping B
--------------------

This table holds the cases worked through the plan of stepping B before its
RTL was written that were shown to break it. Four other cases held and needed
no change:

- With the code match, stage C keeps about +55 ps at SS, and the match path
  from the value register about +400 ps.
- The copy grows to 32 cycles. The commit bound and the bench's copy length
  follow it, and ``turnaround_cycles``, ``pass_cycles`` and ``load_cycles``
  include no copy.
- A commit or a new order is applied only between copies, so a slice never
  runs the codes of one program with the entries of another.
- A lone ``rst_n`` or ``reg_rst_n`` during copy cycles 24 to 31 leaves every
  slice with the committed or the active program, codes included.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BR-1
     - All of B's compare and AND-tree logic (about 170 um2) goes into the gap
       between the bank pairs and takes it from 47.6% to about 67.7%, above
       the 61.8% between the vector macros that the plan calls the densest
       region. One of c4's route edges over capacity is already in the gap,
       and the 128 selected code nets run about 84 um down its 10.9 um width
       to reach all eight lanes, taking about 24% of its vertical M3 and M5
       tracks. The plan also puts every lane's compare beside its value
       register in the gap, while some of those registers sit in the west
       pair's channel.
     - medium
     - The match logic is split. The lanes whose value registers sit in the
       west channel, four of the eight, compare there and send one match bit
       each to their pass flop, a path with about +400 ps of slack. The gap
       goes to about 56.8% and the west channel to about 53.9%. The placer
       decides the final places, and the contradictory sentence is corrected.
     - B's placement run record with the fill of each region, the
       global-route overflow of B's slice there, and B's slack at sign-off
   * - BR-2
     - The frozen slice has 6,078.5 um2 outside the macros, so 48% allows
       2,917.7 um2 of cells and leaves 207.7 um2 for B. The plan's own count
       is about 300 um2 (49.5%), and even the planned 8% gives 48.2%,
       because A's outline was frozen at 44.6% and not at 44.0%.
     - medium
     - The target stays 48% at placement, and the estimate of 48.2% to
       49.5% is stated as a risk, as is the cluster's estimate of about
       226,000 cells against 222,000. A miss at placement is entered as a
       pending sign-off item with its figure and cause and reported in
       *Fluting-SVR integration*, Stepping A and B. The planned figure is
       not changed.
     - the project's size check on B's placed slice (utilization) and on
       B's cluster (cells)
   * - BR-3
     - The register map says that reserved bits read 0 and are ignored on
       writes, but never requires software to write them as 0. A driver
       for A that writes ``PRED_CTRL`` = 0x31 gets a range predicate on A and
       an IN-list predicate on list 1 on B.
     - low
     - Software must write reserved bits as 0, in both steppings. B's
       compatibility table states that an A program with a reserved bit
       written as 1 is not compatible. This changes the documents only, not
       the RTL.
     - A's runs on B, which must give A's result beats
   * - BR-4
     - An empty IN-list cannot be expressed. A list always holds four codes,
       a shorter list repeats codes, and the bounds of an IN-list entry are
       forced to the full range.
     - low
     - An empty list is programmed as a range predicate with low > high
       (``PRED_CTRL[4]`` = 0), which passes no row, and the case is added to
       the ``inlist`` run.
     - bench run ``inlist``

Review of stepping B, release 1.1
---------------------------------

Release 1.1 writes code 0 of a list as both bounds of each IN-list entry and
keeps only codes 1 to 3 in the slice (*Fluting-SVR specification*, Stepping
B). The changed plan was worked through by a reviewer who had not written it,
with the hand-off sheet and the plan's text only. These cases held with
concrete values and needed no change: an IN-list entry moved by a new order
mid-stream, two and three entries on one list and entries on both lists in
one batch, an A program on B, a lone ``rst_n`` or ``reg_rst_n`` during the
entry words and during the code words, codes rewritten and committed while
batches stream, stage C's timing budget, and codes of 0x00000000,
0xFFFFFFFF and 0x80000000, repeated codes and the empty list. The table
holds what the review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BR-5
     - The B reset runs cannot show a fault in the codes' crossing. With
       ``PRED_CTRL[0]`` = 0x15 and list 0 = 7, 9, 20, 3 committed, write
       ``CODE[0][1]`` = 11, commit, and release ``reg_rst_n`` at the
       ``clk`` edge where the core takes that commit. A design whose
       committed codes cleared one edge early would run the new entries with
       codes 0, which is neither program. ``inlist_reset`` resets only during
       copy cycles 24 to 31, when no commit is taken, and A's reset runs on B
       use programs whose codes are all 0. ``rst_n`` during the entry words
       with IN-list entries, both resets together with B's content and a
       ``CODE`` write right after a reset are not run either.
     - medium
     - None in the design. B's bench gains the four cases as tests:
       ``code_commit_reset`` (the case above, the reset swept over the take
       in three series), ``entry_reset``, ``inlist_both_resets`` and
       ``code_write_reset``. Committed codes cleared one edge early, put into
       a copy of the RTL, are caught by ``code_commit_reset`` alone. Its
       third series first failed on the bench's own check of ``ld_ready``
       within a batch, which excused a register reset's fall one
       ``reg_clk`` edge later at both ends than the interface gives. The
       check now follows the interface.
     - ``code_commit_reset`` and ``code_write_reset`` in run
       ``inlist_commit,code_write_reset,code_commit_reset``,
       ``entry_reset`` in ``inlist_reorder,entry_reset``,
       ``inlist_both_resets`` in ``random,inlist_both_resets`` (seeds 1
       and 2), all passing at both levels of B
   * - BR-6
     - The plan's timing fallback, a buffer on the match branch of each
       lane value bit, is 256 buffers, about 13 to 22 um2, where release 1.1
       leaves 7.2 um2 under 48%.
     - low
     - The plan says that the fallback would cost the target and gives the
       measured stage C slack, which needs no fallback.
     - B-s2's final database (stage C +57.9 ps at SS in the flow) and
       slice-b's whole sign-off run
   * - BR-7
     - The plan said that an A program's match term is 1. Read with the pass
       formula of release 1.1, a list 7, 9, 20, 3 would then pass nothing.
     - low
     - The sentence now says that the IN-list term is 0 and the pass bit is
       ``valid & in_range``.
     - A's runs on B, which must give A's result beats
   * - BR-8
     - Release 1.0's estimates stood in the timing and region text without
       a mark (128 muxes and code nets, an OR of four, 170 um2 of match
       logic).
     - low
     - They are marked as release 1.0's estimates, and release 1.1's counts
       and measured slack are given beside them.
     - run record B-s2 (region fill, overflow, slack)
   * - BR-9
     - The interface gave ``ld_ready`` at most 26 cycles low after a commit
       or a new order marks the next batch's slice, and B kept A's table
       copy rules, while B's copy makes it 34.
     - low
     - B's table copy section states 34 cycles.
     - bench runs ``inlist_reset`` (34 cycles from the fall to the end of
       the copy) and A's ``commit`` and ``reorder`` runs on B
   * - BR-10
     - The plan put a missed target into ``tb/pending``, where the hand-off
       sheet names ``signoff/pending``.
     - low
     - The list of open items is ``signoff/pending`` again. It stood in
       ``tb/pending`` while the bench, which brought a list of its own, was
       locked, since the sign-off command refuses two lists.
     - a top-level sign-off run with a row written into ``signoff/pending``
       by hand, which fails the row as standing under a passing check
       (``runs/pending-list.txt``), and release 1.2's run, which read the
       empty list there
   * - BR-11
     - The rejected design candidates were kept as patches with a script
       that reran them, a comparison study that the hand-off sheet leaves out
       of the deliverable.
     - low
     - The script and patches are removed, and the trials' figures stand in
       run record B-s2.
     - run record B-s2

Review of ECO 1
---------------

The plan of ECO 1 (*Fluting-SVR specification*, ECO 1, and *Fluting-SVR
interface*, ECO 1) was worked through before any RTL by a reviewer who had
no part in it, with the three documents only. These held: the counting rule
with 0x1FF free as the overrun mark, a first beat with ``ld_last``, ``ld_rows``
read on the first beat only, back-to-back batches, the counting edge against
the interface's example, the register reset, the core reset's copy keeping
``ld_ready`` low so that the first beat after it starts a batch, B's
``CONFIG[15:12]`` and 34-cycle gap, and the scan segment's polarity and
clock. The table holds what the review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - The OR in front of ``rdata_q``'s D pins is right only if each D pin
       carries the read mux's output at true polarity, the flop holds a
       response by a clock gate and not by a mux after the OR, and no reset
       gating follows it. The plan also said that words 6 and 7 read 0 in
       bits [16:0], which is false for ``CONFIG``'s bits 3, 7 and 11.
     - high
     - The released netlists were read: a clock gate on the read handshake
       enables ``rdata_q``, D is the mux output at true polarity and there
       is no reset. The plan states this and ORs only bits [15:0] for word 7
       and bit 16 for word 6.
     - equivalence check of each stepping's final netlist against the
       patched RTL; gate simulation of the bench on both final netlists
   * - ER-2
     - New sinks on an existing clock leaf delay it, and the top's hold
       margin is about 5 ps while repair may not touch existing paths.
     - high
     - At most four new sinks to a leaf, only on leaves whose sinks keep
       15 ps of hold slack at FF, and the changed leaves' sinks reported
       before and after. Shift-mode paths and the cut scan links are judged.
     - ECO sign-off of both steppings (both modes, both corners), flat
       timing of both clusters, run record ECO 1's leaf table. Open: the
       rule measured only a leaf's own flops. Measured at every endpoint
       that they clock, five joined leaves (four on A, one on B) held 5.3
       to 10.5 ps before the change and at least 7.1 ps after it. Two
       stricter rules tried on A moved the count flops to leaves whose
       clock slew at TT broke sign-off's 60 ps, so the change was kept as
       a deviation (run record ECO 1, Clock leaves)
   * - ER-3
     - Branches off the west stage's QN nets load the bus into slices 0, 1,
       4 and 5, and the decoder paths from ``s_axil_araddr`` need hold delay
       with the 10 ps input margin that only the flow's repair stages set,
       or flat hold fails as B-t1's did.
     - medium
     - One small buffer next to each tapped flop. Hold repair with the
       10 ps input margin. The cell allowance rises to 300, and to 400
       after the first layout of the change needed 339.
     - flat timing of both clusters, hand-off SDC check of the ECO tops
   * - ER-4
     - A malformed batch whose ``ld_last`` is accepted in the two cycles
       after ``rst_n`` falls is counted before the core logic enters reset,
       so a read in between sees a batch that the reset drops.
     - medium
     - The interface says that until the core logic enters reset a read
       returns the old count with or without such a batch.
     - bench case ``core_reset`` accepts the old count or 0 up to the
       edge at which the count clears. Bench case ``reset_sweep`` offers
       the last beat at each edge from three before to four after the first
       edge that sees ``rst_n`` low, with reads 2, 5, 6 and 9 edges after
       that edge, in RTL and in sign-off's gate simulation of both changed tops
   * - ER-5
     - A sender that goes on with an interrupted batch makes a malformed
       batch only if the new first beat's ``ld_rows`` does not happen to
       match the beats still sent.
     - medium
     - The interface says so, and that a sender holding ``ld_rows`` for the
       whole batch always gets it counted.
     - bench cases ``core_reset`` (a non-matching continuation) and
       ``continuation`` (four matching ones, each after a malformed cut
       batch), the latter in RTL and in sign-off's gate simulation of both changed tops
   * - ER-6
     - Reads at the counting edge in one ``reg_clk`` phase cannot tell the
       design from one that counts an edge late, counts at the next first
       beat, or counts two back-to-back malformed batches once.
     - medium
     - Reads around the edge in both phases, in the gap after a malformed
       batch, and four single-beat malformed batches back to back.
     - bench case ``edges`` (reads at ``L`` to ``L + 3`` in both phases),
       mutant check of the changed top, bench case ``back_to_back`` (four
       single-beat malformed batches on consecutive edges, reads at ``L``
       to ``L + 5``) in RTL on both steppings, and at gate level on B.
       Open: at gate level on A it fails, because a slice deadlocks after
       such a batch with random power-up contents (listed miss,
       *Fluting-SVR verification*, ECO 1)
   * - ER-7
     - ``ld_rows`` above 1,024, ``ld_last`` on a first beat with ``R`` of 1
       to 8 (checked against a stale ``left_q``), overruns of two beats and
       of 512 beats or more (where a plain decrement wraps to 0) are not in
       the case list, and ``left_q`` has no reset.
     - medium
     - The cases are added. A first beat is checked against the value loaded
       from its own ``ld_rows`` and 0x1FF is held.
     - bench case ``lengths`` (``ld_rows`` 1,025 and 2,047, ``R`` = 0 as
       two beats, 1,024 rows as 255 and 257 beats, a single beat of 5 rows)
       in RTL and at gate level. Bench cases ``overruns`` (514 to 1,100
       beats) and ``row_counts`` (the list's other ``ld_rows`` values, each
       short, well formed, long and as one beat) in RTL on both steppings,
       ``overruns`` in sign-off's gate simulation of both changed tops and ``row_counts`` at gate level on B. Open:
       ``row_counts`` fails at gate level on A with the slice deadlock
       of ER-6
   * - ER-8
     - If the tapped valid were the registered ``ld_valid`` rather than the
       handshake, a beat held while ``ld_ready`` is 0 would count as many.
     - medium
     - ``west_valid_q`` is the registered handshake, 1 for one cycle per
       accepted beat, as the plan now states.
     - the monitor of every bench run holds each ``LOAD_ERRORS`` read to
       the count, through the existing runs' stalls and copies. Bench case
       ``held`` holds malformed beats through a copy's gap and for a busy
       slice, in RTL and in sign-off's gate simulation of both changed tops
   * - ER-9
     - One netlist serves two databases whose hookups could differ, the
       synthesis of the patched RTL infers clock gates where the hand-made
       netlist uses muxes, and no gate-level run of the new cases is
       planned.
     - medium
     - The hookups are found by instance and pin name, which are the same
       in both steppings. Each stepping has its own equivalence check, which
       proves clock gates as enables, and its own gate simulation.
     - sign-off's equivalence and gate simulation of both ECO tops
   * - ER-10
     - The count can change on consecutive ``clk`` edges, against the rule
       in Clocks that the core holds what the register file reads for two
       cycles.
     - low
     - The specification says why a single value read whole at one edge
       needs no such hold.
     - review of the text
   * - ER-11
     - The reads after each reset were not defined exactly: batches can be
       counted during a register reset, and no read is accepted in the
       register reset's first cycle.
     - low
     - The interface defines the first read that the port accepts after
       each reset.
     - bench reads after each reset at minimum length
   * - ER-12
     - Hand-off views, scan chain lengths, clock sink counts and the
       integration notes would still describe the released tops.
     - low
     - Hand-off views of the ECO tops are built by make, and the
       integration notes gain ECO 1.
     - ``make handoff-eco1-a`` and ``handoff-eco1-b``, integration notes

Review of the slice change
--------------------------

The plan of the slice change (*Fluting-SVR specification*, ECO 1, Slice
change) was worked through before its RTL by a reviewer who had no part in
it, with the specification, the interface, the verification notes and the
path report only. These held: a word whose valid slots run from slot 0 is
unchanged by the AND, and every word that the slice writes is such a word,
so stale words from earlier batches are unaffected; the AND sits before
both the word and the spare register, which is where the issue window proof
placed its assumption; later passes read compacted words without holes;
slot 0 is unchanged; the slack figures; two levels of ``AND4`` at most; one
netlist for each stepping; no register and no clock tree change; and the
revision 0 text. The table holds what the review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-13
     - The plan named no test of the change, and the short-batch check and
       its self-test required the changed tops to stall, so both would fail
       once the tops were fixed.
     - high
     - The check now requires no stall on the changed tops in every seed,
       cold and after a core reset, and the stall on the released tops.
       The self-test runs the changed-top check on a top without the slice
       patch.
     - ``make check-short-batch-eco1-a``, ``-eco1-b``, ``-a``, ``-b`` and
       ``-selftest``; the bench's malformed-batch runs from random contents
       (seeds 1 to 3 at least) on both changed tops; sign-off's gate
       simulation of both changed tops
   * - ER-14
     - The issue window was proved to end only under an assumption that
       keeps the run of valid slots from slot 0, which is the change itself.
     - high
     - The window proof runs on the changed unit with ``read_data`` free,
       and its self-test keeps the released unit's stall as the case that
       must fail.
     - ``make prove-issue-progress`` and ``-selftest``
   * - ER-15
     - Under the empty program the drain sends the identity vector as it
       stands, so a cold short batch's beats can carry empty slots between
       valid ones, and it was not known whether ``res_last`` then comes at
       the right beat.
     - high
     - The drain counts its beats from the batch's row count and ties bits
       14 to 10, so ``res_last`` and the next batch do not depend on the
       words. The interface states the beats' shape, and the short-batch
       check runs the empty program cold.
     - short-batch check, empty-program case
   * - ER-16
     - The bound of ``16 * S + 16`` cycles a pass was neither proved nor
       measured, and ``S`` = 0 was not covered.
     - medium
     - The short-batch bench checks the bound on every pass of every
       slice, empty passes included, and the main bench holds each
       malformed batch's first result beat to it. The window proof shows
       ``16 * max(S, 1) + 3`` cycles on the changed unit.
     - short-batch check (``cold-full`` comes to 1,014 of 1,040 cycles);
       the changed tops' bench runs; ``make prove-issue-progress``
   * - ER-17
     - The interface's pass timing and row order were stated without
       qualification, and do not hold for a short batch at revision 1.
     - medium
     - Pass timing and the result stream are stated for well-formed
       batches, and the interface gives a short batch's beats and bound.
     - review of the text
   * - ER-18
     - Stale text: the specification still said the slices are not
       touched, and the verification notes that the changed tops stall.
     - medium
     - Both are brought up to date. The top-only ECO 1 builds of release
       1.3's first candidate were never released, so revision 1 names the
       builds with the slice change only.
     - review of the text
   * - ER-19
     - The path report covered only each slot's own select to the window,
       not paths through the new gates or the drain's loads, and the plan
       rounded 421.9 ps up.
     - medium-low
     - The stage reports setup and hold of every register that the selects
       feed, before and after, and the figure is 421.9 ps.
     - run record of the slice ECO
   * - ER-20
     - The gate structure left drive strengths, the inverse slots and the
       fan-out of group 0 open, and read literally the rule that stops the
       stage would fire on every slot that the window takes through a
       shared inverter.
     - low
     - The plan names the cells and drive strengths and states how the
       stage traces through a shared inverter.
     - the slice ECO stage on both steppings
   * - ER-21
     - The fallbacks were not equivalent plans: an AND after the word
       register is other RTL in the window's own loop, and re-placing voids
       the frozen check.
     - medium
     - The plan says what each fallback would need. Neither was used.
     - run record of the slice ECO
   * - ER-22
     - Nothing tested that the changed slice enters the tops unchanged at
       its boundary.
     - medium-low
     - The changed slices' LEF is compared with the released one, their
       timing views arc by arc, and the changed tops are signed off with
       the changed slices' GDS, with their own checks.
     - run record of the slice ECO; sign-off of both changed tops;
       ``make own-checks-eco1-a`` and ``-b``
   * - ER-23
     - The plan gave no count of free sites where the cells go.
     - low
     - The stage places each cell into the nearest free run and stops if
       there is none, and the run record gives the fill removed.
     - the slice ECO stage
   * - ER-24
     - No mutant of the new logic was planned for.
     - low
     - Mutants and coverage are run on both changed slices. No drawn
       mutant falls on the new lines, and the two survivors are the
       released slice's, whose proofs hold on the changed sources. Two
       mutants of the new chain made by hand pass the bench, which never
       reads a word with a hole from zero contents, and the window proof's
       self-test fails both.
     - sign-off's mutant and coverage checks of slice-a-eco1 and
       slice-b-eco1; ``make prove-issue-progress-selftest`` and
       ``make prove-slice-eco1``

Review of the low-power build
-----------------------------

The plan of B's low-power build (*Fluting-SVR specification*, Low-power
build of stepping B) was worked through before its RTL by a reviewer who
had no part in it, with the documents, the locked limits and the power
breakdown of release 1.3 only. These held: every figure of the breakdown
against its generated table; the memories' clock energy (1.345 pJ on each
edge, no enable condition, 3.03 mW a macro); the saving of M1 (17.7 mW for
the banks, 5.5 mW for the vector memories, about 32.7 mW left in the slice
and 279 mW at the top); the stated macro power as a fixed part; the area
sums of M1 and M3; M3's effect at the ports and on power; the enable timing
of the gates; that an edge held back changes nothing that is read; hold at
the memory pins at FF with a 35 ps lead; and scan shift and capture with
the gates on ``scan_en``. The table holds what the review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-25
     - An ``ICGx1`` cannot drive a memory's clock pin. The pin is 25 fF
       against 2.3 fF at the gate's input (a tenth, not a fiftieth), and
       the gate alone gives a rise transition of 187 ps at TT (limit 60 ps)
       and 66 ps of delay at FF. The wrapper fixes ``ICGx1``, and the
       locked bench has a model of that cell only.
     - high
     - Each gate drives its memory through a ``BUFx12f`` placed beside it,
       which the clock tree stage inserts; the hub drives the gates.
     - the clock tree stage's memory report; sign-off's clock slew check
       of slice-b-lp
   * - ER-26
     - The gates make the memory branch about 57 ps later at FF, so the
       lead loop holds the registers back by as much. With the top's clock
       tree frozen, the top's launch registers then clock before the
       slice's, the slice's 40 ps minimum input delay is short by about
       50 ps, slice outputs launch about 91 ps later at SS against the
       top's +13.9 ps, and the flat path from ``res_ready`` to
       ``u_merge.second_valid_q`` (+7.7 ps) falls to about -71 ps, which
       a repair confined to the slices' pins cannot reach.
     - high
     - The buffer of ER-25 takes back most of the branch delay. The slice
       is laid out whole, and its register tree came out 24 ps later at
       FF than B's all the same, so the top is laid out whole from its RTL
       too, and its tree meets the new slice latency. The balance of
       ``reg_clk`` against ``clk`` is checked at both corners by flat
       timing.
     - sign-off of top-b-lp; ``make own-checks-lp`` (flat timing at SS
       and FF in both modes)
   * - ER-27
     - The area bound is not assured: 2,911.0 - 4.4 + 12 = 2,918.6 um2
       (48.02%) if placement's repair draws the high end of its range, and
       the figures named no run.
     - medium
     - The figures name their runs (B-s2, the revision 1 trial B-r1 and
       B-LP). B-LP placed at 2,917.6 um2 (48.0%), 0.1 um2 under the bound.
       A miss would be listed in the pending items with its figure.
     - ``make check-size-lp``
   * - ER-28
     - M3 breaks the identity word proof, which expects ``{1, 5'b0, row}``
       at vector memory 0 (beat 0 slot 1 writes 0x8401, not 0x8001), and
       its harness lacks the vector port's new ``scan_en``. The plan left
       out the revision 1 proofs on B-LP's sources.
     - medium
     - The identity word proof expects the repeated row bits on B-LP's
       sources, and the vector prefix, identity word and issue progress
       proofs run on them, each with its self-test.
     - ``make prove-lp`` and ``make prove-lp-selftest``
   * - ER-29
     - A gate held open is invisible to every planned check: one bank gate
       with its enable tied to 1 costs 2.2 mW and changes nothing, and
       seven such gates still pass the 50.3 mW goal. Sign-off's mutants of
       that kind survive, and the locked bench cannot gain a test.
     - medium
     - A check reads sign-off's workload activity and holds each memory's
       clock pin to the edges on which its enable is high, within 1% of
       the clock. Its self-test fails release 1.3's ungated slice.
     - ``make check-memory-clocks-lp`` and its self-test
   * - ER-30
     - Nothing checks that nothing else moves at the top, since top-b-lp
       freezes only outline, pins and pin order against A.
     - low
     - The top is laid out whole (ER-26), so there is no confined repair
       to hold, and the frozen check keeps A's outline, pins and pin
       order, as for top-b.
     - sign-off's frozen check of top-b-lp
   * - ER-31
     - The two power targets disagree: a slice at 50.3 mW gives a top of
       8 x 50.3 + 17.8 = 420.2 mW.
     - low
     - The targets stay as set, 10% below each level's figure. B-LP is
       far below both, and each level is judged on its own goal.
     - sign-off goals of slice-b-lp and top-b-lp
   * - ER-32
     - The scan chains of the rebuilt slice are stitched again by location,
       so chain lengths and polarities, and with them those of the top's
       chains, can differ from B's, and no hand-off of B-LP was planned.
     - low
     - The scan check's chain lengths of B-LP are recorded beside B's,
       and ``make handoff-lp`` builds B-LP's views; the integration notes
       give its chains.
     - ``make check-scan-slice-lp``, ``check-scan-top-lp``; ``make
       handoff-lp``
