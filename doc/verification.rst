Fluting-SVR verification
========================

The cluster is verified at the top level by one self-checking testbench,
written from the interface and specification documents, and by a reference
model in Python that writes test cases for it. The slice has no bench of its
own: it is tested where it stands, as all eight copies under the top, and its
sign-off configuration names ``dut.u_slice0`` as its instance.

Testbench
---------

The bench samples every output 20 ps before each rising ``clk`` edge and
drives its inputs 100 ps after it. A scoreboard computes the expected result
beats of each batch from the program in force (every enabled predicate must
pass), with the slice number of batch ``k`` since the core reset as
``k mod 8``. Where a commit races a batch, the batch must match the old
program if its first beat was accepted before the commit write, the new one if
it was accepted after the write response, and exactly one of them in between.
Protocol checks cover ``ld_ready`` through each reset, result beats held while
stalled, the AXI4-Lite rules and unknown control outputs.

The scoreboard also holds every batch's first result beat to the pass timing
(*Fluting-SVR interface*, Pass timing). When a batch starts, the bench marks
the enabled predicates that each row passes, with the same evaluation that
gives the expected beats, and takes the input and the time of every pass
from those marks. B's bench patch extends that evaluation to IN-list
predicates, so B's batches are held to the same rule. For the first 16
batches that start after a commit or a core reset the bench adds the pass
times in the program's own order. For later batches, for a batch that may
run the old program across a commit, and after a register reset has lost a
pending commit, it takes the least and the most sum over all orders instead,
found over the sets of predicates that can precede a pass (at most 256). The
beat must come ``L`` plus that sum after the last load beat, or within the
range. Only a batch behind the batch before may come later, and then at most
4 cycles after that batch's last beat was taken. The bench reads ``CONFIG``
once after the first reset for the lanes. Each run notes how many batches it
held to an exact time, how many to the range of their orders and how many
behind the batch before: 1,650, 310 and 2,419 over A's twelve runs, and
2,985, 764 and 3,226 over B's (the bench checks of ``top-a`` and ``top-b``).

We established the rule before writing the check, with a harness around one
slice that looked at its issue window and is not kept. Over about 19,000
passes of A's RTL and 4,700 of B's, with random and patterned bank
conflicts, identity and compacted inputs and passes over 0 to 1,024 rows,
the count issued in every cycle matched the groups of the rule. The check
was seen to fail on a bad input. With a pass taken as ``max(G, 1) + 8``
cycles in a copy of the bench, every run of A fails at its first timed
batch. With the 4 cycles behind the batch before taken as 3, ten of the
twelve runs fail, so the design does reach that bound.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - the sustained workload of ``tests/cases/workload.hex`` at full load
       rate, then the figures below; it is also the power workload
   * - ``stall``
     - ``res_ready`` toggling every cycle, then held low until every slice is
       full and the load stalls, then random
   * - ``rows``
     - batches of 0, 1, 8, 13, 100 and 1,024 rows, every row rejected, every
       survivor in one bank, an empty program, ``ld_rows`` above 1,024
   * - ``commit``
     - a program rewritten word by word while 1-row and 8-row batches stream,
       with the commit swept across batch boundaries; eight 1-row batches
       right after a commit; a commit while every slice runs the old program
       (stale counts)
   * - ``reorder``
     - the reorder cases of ``reorder.hex`` and ``counts.hex`` (rejection
       rates, a predicate that evaluates nothing, one that rejects nothing,
       ties, keys close enough to show a miscounted row), five predicates
       with the same one third in both orders, and commits swept across a
       running sort
   * - ``core_reset``
     - ``rst_n`` alone at its minimum length in mid-load, mid-pass, mid-drain
       and during an AXI transfer, and a 1-row batch offered in the first
       cycle after the reset ends
   * - ``reg_reset``
     - ``reg_rst_n`` alone at its minimum length during a write, a read and
       each cycle of a pending commit, at several offsets within the cycle,
       and an access in the first cycle after it ends
   * - ``both_resets``
     - both resets together from a random point of traffic, then the empty
       program
   * - ``phase``
     - AXI writes, reads and commits started at each ``clk`` phase of
       ``reg_clk``
   * - ``copy``
     - a commit and two new orders over waves of one-row batches, with a
       batch held between its two beats so that its stale slice goes idle at
       each cycle around the second order; each time a mark makes the idle
       slice next in turn stale, ``ld_ready`` must be back within 26 cycles
       (*Fluting-SVR interface*, Table copy)
   * - ``random``, seeds 1 and 2
     - random programs, batch sizes, load gaps, ``res_ready`` patterns and
       commits

The workload run prints the figures that the specification's goals read.
Each latency is taken from the last accepted load beat to the last accepted
result beat, with the cluster otherwise idle, and always on slice 0, since the
slices' distances along the spine differ by a cycle or two.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - ``lanes``
     - ``CONFIG[3:0]``
     - 6 to 8
   * - ``turnaround_cycles``
     - growth of a 1-row batch's latency when a second always-passing
       predicate is added
     - 12
   * - ``pass_cycles``
     - the same growth for a 1,024-row batch, less the 1-row growth, plus one
     - ``pass_cycles * lanes`` at most 1,031
   * - ``load_cycles``
     - cycles from the first to the last accepted beat of a 1,024-row batch in
       the sustained run, counted inclusively
     - 256

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic. The slice's mutants are drawn from the slice's RTL and run with the
same bench through the top.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - run
   * - top
     - 28 of 30
     - 20 of 20
     - the mutant check of the top (signoff run --only mutants)
   * - slice
     - 30 of 30
     - 18 of 20
     - the mutant check of the slice (signoff run --only mutants)

These are the counts of the mutant checks of ``top-a`` and ``slice-a``
(``--only coverage,mutants``) on the bench with the pass-time check and the
new reset tests, and the release run of release 1.2 gave the same counts at
all four levels, with the bench and the gate simulation (24 of 24 items)
passing at each. Four mutants are left as survivors by the sign-off's own
proof, which did not decide them. Each of them is proved equal to the
released design at its ports by the project's proofs below (``make
prove-survivors``, on both steppings' RTL; log excerpt in
``runs/survivor-proofs.txt``). The proofs start from all flops at zero, as
the sign-off's own proof does, and not from an arbitrary power-up state
followed by a reset. Where the top's reset tree is included, ``rst_n`` is low
for at least its minimum of 4 cycles. A proof that fails or is not decided
within 300 s fails the target. The one case expected to fail
(``reorder_report_one``, below) is counted as open, apart from the proved
ones, and fails the target if it is proved or not decided. Each stepping gives
18 proved and 1 open.

The five-predicate case of the ``reorder`` run catches slice 7 reporting its
third table entry's program index with bit 0 cleared, and the ``copy`` run
catches a table copy allowed to start on the edge where a new order is
applied. Two mutants survive the top's draw:

- A clamp of ``ld_rows`` with bit 9 of its compare input forced to 1
  (``svr_slice_loader``). It gives the same result for every input. The
  mutated load writer is proved equal to the released one at its ports
  (``loader_clamp``), so every slice and the top are unchanged. This and the
  proofs below run with ``make prove-survivors``.
- The reset value of a fetch flag in slice 3's issue unit inverted
  (``svr_slice_issue``). The phantom fetch clears three edges after the reset.
  The mutated issue unit is proved equal to the released one at its ports
  while ``start`` stays low from the edge after a reset edge until three
  cycles after the reset falls (``issue_fetch``). The sequencer, which drives
  ``start`` and shares the issue unit's reset, keeps it low in those cycles
  whatever its inputs (``sequencer_start``).

The arriving word always counted among the words that the vector reader
holds (``svr_slice_issue``) survived the slice's draw until release 1.1. The
reader then runs one word less ahead of the window, and some passes over
vectors with bank conflicts take a few cycles longer, with the same results.
The pass-time check catches it. In the mutant checks of ``slice-a`` and
``slice-b`` it is caught by the ``phase`` and ``workload_inlist`` runs. With
the mutant put by hand into a copy of A's RTL, the ``rows`` run fails at
batch 36 (1,000 rows on slice 4), whose first result beat comes 541 cycles
after its last load beat where the pass timing gives 535.

Two survive the slice's draw:

- The reset value of the sequencer's report flag inverted
  (``svr_slice_sequencer``). The mutated sequencer differs from the released
  one only by one ``st_valid`` pulse in the second cycle after the reset falls
  (``sequencer_report``), and ``st_valid`` goes straight to the slice's port.
  The slices leave reset with the load distributor, the program unit and the
  reorder unit (``resets_align``), and for 12 cycles after that the load bus
  carries no beat and every slice is marked as reporting stale counts
  (``top_quiet``), so no slice reports or ends a batch of its own
  (``slice_quiet``). Under these conditions the reorder unit's outputs are
  proved unchanged when all eight slices send the extra report
  (``reorder_report``, with the sort cut out and its inputs compared, since
  its outputs depend on its state alone). With the mutant in some slices only,
  such as ``dut.u_slice0`` alone, the proof at the reorder unit fails
  (``reorder_report_one``): the dropped report still moves the arbiter's
  pointer, so two requests that later arrive together are served in the other
  order and ``BATCHES`` counts a batch end a cycle earlier or later. Whether
  the top's own traffic reaches that case was not checked. The interface
  leaves that order open, so no test can show it, and in that form the mutant
  stays open. The slice's draw is not in that form: the mutant check builds
  the bench with its mutated ``svr_slice`` in place of the slice's RTL, so
  all eight instances carry the drawn mutant, and that case is proved.
- The select of table entry 7 stuck at 1 (``svr_slice_sequencer``), so that
  every table write also lands in entry 7. The mutated sequencer is proved
  equal to the released one at its ports while entries are written only as
  whole copies (entries 0 to 7, three words each, in order, cut short only by
  a reset) with no ``batch_loaded`` or ``pass_end`` from the first write until
  the cycle after the last (``sequencer_entry7``). The program unit writes a
  slice's table only that way, while the slice is idle from the first write
  until the cycle after the last, and the load distributor sends a slice a
  batch only when it is idle (``top_copy_0`` to ``top_copy_7``). A slice fed
  that way sees ``batch_loaded`` and ``pass_end`` only from the first beat of
  a batch to its ``st_done``, and raises ``st_done`` only after the batch's
  last beat (``slice_busy``). These two checks each assume the other's
  guarantee, which holds by induction over cycles because the load bus and
  ``st_done`` both come from flops.

Stepping B
----------

Stepping B is verified by the same testbench with a patch
(``eco/b-bench.patch``) that ``make sources-b`` applies to a copy of it, and
by the reference model with its stepping set to B. The model's default
stepping is A, so A's case files stay as they were (``make check-cases``).
B's case files are ``b_inlist.hex``, ``b_reorder.hex`` and ``b_workload.hex``,
whose program records carry the eight code words after the predicate words.

The patched bench expects B's ``ID`` and ``CONFIG``, keeps the ``CODE`` words
and ``PRED_CTRL[5:4]`` in its shadow program and writes reserved bits as 0.
It allows for the copy of 32 cycles: ``ld_ready`` must stay 0 for 32 cycles
after a core reset ends, and the ``copy`` test expects it back within 34
cycles of a stale mark. The scoreboard passes a row for an IN-list predicate
when the row's value in the predicate's column equals one of the four codes
of its list. A's tests keep A's programs, whose IN-list bits and code words
are 0, and they must give A's result beats.

Sign-off takes at most twelve runs for each design, so B's runs give ``+test``
a list of tests, which run in turn in one simulation.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - A's sustained workload and figures
   * - ``stall,rows``, ``commit,phase``, ``reorder``,
       ``copy,core_reset,reg_reset,both_resets``
     - A's tests, with the register checks of ``phase`` reading B's ``ID``
       and ``CONFIG[15:12]`` = 2 and writing and reading back the ``CODE``
       words (with byte strobes) and ``PRED_CTRL[5:4]``
   * - ``random,inlist_both_resets`` (seeds 1 and 2)
     - A's random test, then both resets together from a random point of
       IN-list traffic, three times
   * - ``inlist,a_program``
     - the interface's example, codes written but not yet committed, the
       cases of ``b_inlist.hex``, then 16 random programs of range and
       IN-list predicates; then, after an IN-list program has run in every
       slice, A's ``rows.hex`` and ``counts.hex`` with A's results and the
       shadow read back with its IN-list bits and codes at 0
   * - ``inlist_reorder,entry_reset``
     - the cases of ``b_reorder.hex`` with ``ORDER`` read after every window,
       and three programs on rows whose columns are independent, so that
       every key is known in any order; then ``rst_n`` at each entry word of
       a copy of IN-list entries
   * - ``inlist_commit,code_write_reset,code_commit_reset``
     - ``CODE`` words and ``PRED_CTRL[5:4]`` rewritten one word per commit
       while 1-row and 8-row batches stream, the commit 0 to 39 cycles after
       the word, then a second commit 0 to 39 cycles after the first one's
       response, across the copy that the first started; then a ``CODE``
       write as each reset ends, and ``reg_rst_n`` swept over the edge at
       which the core takes a commit that changes a code
   * - ``inlist_reset``
     - 64 trials of ``rst_n`` alone and ``reg_rst_n`` alone at their minimum
       length, after a commit and after a new order, then eight batches that
       tell each code word of the old and new program apart
   * - ``workload_inlist``
     - the workload of ``b_workload.hex`` (four predicates, two of them
       IN-list) at full load rate, A's figures, then ``inlist_pass_cycles``

The cases of ``b_inlist.hex`` cover zero, one and two IN-list predicates on
one list and on both, each code with the values one below and one above it
(wrapping at 0x00000000 and 0xFFFFFFFF), 0x7FFFFFFF and 0x80000000 with the
signed bit set and clear, bounds that would reject every row, one value in all
four words, batches in which each of the four codes matches, three to eight
IN-list predicates sharing the lists, batches of 0, 1, 13 and 1,024 rows,
every survivor in bank 5, the empty list written as a range with low above
high, and an A program with its codes written as 0. ``b_reorder.hex`` sorts
IN-list predicates first, last and between range predicates, and changes the
rows twice without a commit so that the order is sorted again.

The reset trials take the copy's place from a trial without a reset, in
which ``ld_ready`` falls at the stale mark and rises when the copy ends (34
cycles after the fall, after a commit and after a new order alike). The pin
then falls at each of 16 cycles, which take the reset's arrival from copy
cycle 20 to copy cycle 35. Two faults put into a copy of B's RTL by hand
were caught by this run and not by ``inlist,a_program`` or
``copy,core_reset,reg_reset,both_resets``: a copy after a core reset that ends
without the code words, and code words copied from the committed program
instead of the active one. The other runs were not tried with them.

The results below are on release 1.1's RTL (``eco/b-rtl.patch``, code 0 of
a list as the bounds of its IN-list entries), with the bench of release 1.2,
which adds the pass-time check and the reset tests of the next part. Every
run passed in the sign-off bench check of ``top-b`` and of ``slice-b``
(``signoff run signoff/top.toml -D stepping=b --only lock,design,bench``,
and the same for the slice).
The figures of both are 8 lanes, ``turnaround_cycles`` 10, ``pass_cycles``
128, ``load_cycles`` 256 and ``inlist_pass_cycles`` 128, so
``inlist_pass_cycles * lanes`` is 1,024.

.. list-table::
   :header-rows: 1

   * - check of stepping B
     - top
     - slice
   * - mutants, all modules
     - 28 of 30 (one equivalent, one set aside)
     - 30 of 30 (two equivalent)
   * - mutants, control logic
     - 20 of 20
     - 18 of 20
   * - coverage, lines
     - 945 of 946
     - 432 of 432
   * - coverage, branches
     - 396 of 397
     - 167 of 167

These come from the mutant and coverage checks of ``top-b`` and ``slice-b``
(``--only coverage,mutants``). The draws include mutants in B's own logic
(the lane's code compare at both levels, in the slice's draw and in two of
the top's, and the sequencer's list select), and all of them are caught. The
survivors are A's four, at B's line numbers, and the project's proofs hold
for B's RTL as for A's (Mutants, above). The vector reader's mutant is caught
by the ``workload_inlist`` run. The top's set-aside mutant holds a
vector memory's enable at 1 at the macro's pin, and its equivalent one holds
the core's take after a reset. The one line left uncovered at the top is the
default arm of the sort's state machine, as in A.

Resets
^^^^^^

Every run begins with both pins low for the first ten ``clk`` edges, released
together. The tests below apply further resets. A core reset lasts 4 ``clk``
cycles, so four edges sample it, the fewest that the minimum low time of 5
cycles leaves to a pin asserted asynchronously (*Fluting-SVR interface*,
Resets). A register reset lasts its minimum of 4 ``reg_clk`` cycles. A's tests run in A's runs with A's
programs and, unchanged, in B's runs. ``phase`` and ``copy`` apply no reset
of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 16 24

   * - test
     - reset
     - moment
     - runs
     - what must follow
   * - ``core_reset``
     - ``rst_n``
     - 90 cycles into loading a 1,024-row batch, 30 cycles after the last
       beat of one (in its passes), 10 cycles after the third result beat of
       three 512-row batches with ``res_ready`` random, with a commit
       pending and a read in flight, right after a commit's response
       (during its copy), right after a window of 16 batches (during the
       sort), and 5, 12, 19 and 26 cycles into 200-row batches; the pin
       falls 100, 300, 550 or 820 ps into the cycle
     - A: ``core_reset``; B: ``copy,core_reset,reg_reset,both_resets``
     - batches in flight give no beats; a 1-row batch offered at the release
       runs the committed program; ``SORTS`` reads 0, ``ORDER`` the enabled
       predicates by rising index, the shadow program as written
   * - ``reg_reset``
     - ``reg_rst_n``
     - during a write whose data is held back, during a read whose data is
       not taken, and across a pending commit, from two cycles before its
       acceptance to past its response, two trials a cycle (32 trials in A,
       48 in B) while 3-row and 8-row batches stream
     - A: ``reg_reset``; B: as above
     - a read and a write presented at the release are answered; the
       registers read their reset values and ``STATUS`` 0; the commit is
       taken whole or lost, and every batch after the reset agrees
   * - ``both_resets``
     - both, falling together
     - 130, 470 and 1,230 ps after a ``reg_clk`` edge, 100 to 600 cycles into
       random batches under a random A program
     - A: ``both_resets``; B: as above
     - a batch at the release of ``rst_n`` and an access at that of
       ``reg_rst_n``; the registers read 0, every row passes and ``ORDER``
       reads 0
   * - ``inlist_reset``
     - ``rst_n`` alone, ``reg_rst_n`` alone
     - 16 cycles that take the reset's arrival from copy cycle 20 to 35, in
       the copy after a commit and in the copy after a new order (64 trials)
     - B: ``inlist_reset``
     - after ``rst_n`` the committed program in every slice, all 32 words
       copied again; after ``reg_rst_n`` the active program, registers at 0
   * - ``code_commit_reset``
     - ``reg_rst_n``
     - nine successive edges around the take of a commit that changes
       ``CODE[0][1]`` from 9 to 11, in three series of trials (below)
     - B: ``inlist_commit,code_write_reset,code_commit_reset``
     - the registers read 0; eight batches run the old list or the new one,
       never codes of 0; each series sees the commit taken and not taken
   * - ``entry_reset``
     - ``rst_n``
     - from two cycles before a copy to each of its 24 entry words (27
       trials), the program having four IN-list entries and codes that all
       differ from those in the slices
     - B: ``inlist_reorder,entry_reset``
     - every slice runs the committed program, ``ORDER`` reads its enabled
       predicates by rising index, the shadow program is as written
   * - ``inlist_both_resets``
     - both, falling together
     - as ``both_resets``, under random programs of range and IN-list
       predicates, with ``CODE`` and ``PRED_CTRL`` writes and commits in
       flight
     - B: ``random,inlist_both_resets`` (seeds 1 and 2)
     - as ``both_resets``; then an IN-list program runs in every slice
   * - ``code_write_reset``
     - ``rst_n`` alone, ``reg_rst_n`` alone, both
     - on an idle cluster, with a ``CODE[0][1]`` write presented as the last
       pin rises
     - B: ``inlist_commit,code_write_reset,code_commit_reset``
     - the write is answered and reads back; after a commit, eight batches
       pass rows equal to the written code

``code_commit_reset`` takes the review's case (*Fluting-SVR design review*,
BR-5): ``PRED_CTRL[0]`` = 0x15 with list 0 = 7, 9, 20, 3 committed, then
``CODE[0][1]`` = 11 written and committed. The rows hold 9, 11 and 0 in
column 1 besides the shared codes, so the old list, the new list and cleared
codes each pass a different set. A trial without a reset first finds the
commit's acceptance and response. The pin then falls at nine successive
edges, which move the reset from four edges before the response to four
after. Here, as in the bench, a register reset is counted at the first edge
that sees the register file cleared. The interface lets a commit met by
the register reset be taken whole or lost, so the scoreboard takes either
list and then holds every later batch to the one that the first telling
batch ran, as in ``reg_reset``. A commit that the reset meets before its
acceptance is never accepted, and the old list runs. Each series must see
the commit taken in some trials and not in others, which shows that it
crossed the take. The series differ in where the take falls:

- on an idle cluster, the take is at the ``clk`` edge after the acceptance;
- right behind the old list's own commit, the take waits for that commit's
  copy to end. On an idle cluster ``ld_ready`` offers a first beat as the
  old list marks the slices, so that copy starts one edge late and the take
  again falls between ``reg_clk`` edges;
- the same while a 512-row batch is loading, so that the copy starts at once
  and the take falls on a ``reg_clk`` edge, where the register reset can
  clear the request on the edge of the take.

With prints at the take and at the register file's reset, put into a copy
of B's RTL for this check alone, the take fell between ``reg_clk`` edges in
the first two series and on the edge that cleared the register file in two
trials of the third, where the commit was taken whole. In ``clk`` edges
from the drive point, the first series lost the commit (never accepted) with
the reset at edge 10 or 12 and kept it from edge 14, and the second series
lost it up to edge 26 and kept it from edge 28.

``entry_reset`` commits, one after the other, two programs of eight valid
entries, IN-list predicates on columns 0 and 1 between range predicates that
pass every row, whose eight codes all differ. The rows of each batch hold
each code word of both programs, so a slice that ran one program's entries
with any stored code of the other would pass another set. In the copy of the
RTL with prints, the first two trials reset the core before the copy began
and the other 25 reached the copy at each of its 24 entry words, the second
word twice.

The third series of ``code_commit_reset`` first failed in the sign-off
bench checks of ``top-b`` and ``slice-b``::

    fail run/test=inlist_commit,code_write_reset,code_commit_reset: BENCH FAIL
    at 10414.171 ns (clk edge 11715): ld_ready fell within batch 177 after beat 37

The design does what the interface asks. ``ld_ready`` falls at the first
``clk`` edge after the register reset's synchronizer has passed the reset,
so the port reads 0 from the third ``reg_clk`` edge that sees the pin low,
and it rises at the third edge that sees the pin high again. The bench
excused a fall within a batch only from the fourth edge to the second, one
``reg_clk`` edge late at both ends, and no earlier test had let a register
reset meet a batch between its beats. The bench's window now starts and
ends on the interface's edges, in A's bench as well. With it, every run of
both steppings passes at both levels, and the third series kept the commit
in 7 trials and lost it in 2 (the first series: 4 never accepted and 5
taken; the second: 4 lost and 5 taken). The window moved by one edge at
either end, in a scratch copy of the bench, fails the run on the design.

Faults were put by hand into copies of B's RTL and run against all twelve
runs and against each new test alone. Each was caught as listed and passed
every other run, apart from the third series of ``code_commit_reset``, which
then failed as above whatever the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fault
     - caught by
     - message
   * - committed code words cleared one ``reg_clk`` edge before the commit
       request (the review's case)
     - ``code_commit_reset`` only, first series
     - a batch after the reset passed the row of value 0 alone
   * - codes rewritten only for slices that a commit marked, the marks
       cleared as a copy starts and restored by a core reset only in the code
       words
     - ``entry_reset`` (copy cycle 0) and ``inlist_reset`` (copy cycle 20,
       which is still an entry word)
     - the slices ran the new entries with the old codes 1 to 3
   * - shadow code words left by the register reset
     - ``code_commit_reset``, ``code_write_reset``, ``inlist_both_resets``
       (both seeds) and ``inlist_reset``
     - a ``CODE`` word read back its old value
   * - committed program cleared three ``reg_clk`` edges after the rest of
       the register file
     - ``inlist_both_resets`` (both seeds) and A's ``both_resets``
     - the first batch after both resets ran the old program
   * - a ``CODE`` write dropped when it is the first write after a register
       reset
     - ``code_write_reset`` only
     - ``CODE[0][1]`` read 0 after the write

No fault was tried on the ``CODE`` write after ``rst_n`` alone, where the
register file is not reset. A committed code word that a register reset
fails to clear cannot be seen: the cleared control words disable every
predicate, and the next commit rewrites the whole committed program.

The new tests add 20 us of simulated time to B's twelve runs, from 245 to
265 us (the failing run stops at 10 of its 13 us). The sign-off bench check
of ``top-b`` took 21.6 s for the twelve runs before the change, with the
machine otherwise idle. Later checks ran beside other work, and the same
run varied by up to 1.6 s between them: the twelve runs took 27.4 s before
the change and 24.8 s after it, with the failing run cut short. Run alone
under that load, the new tests took 2.0 s together (``code_commit_reset``
0.68 s, ``entry_reset`` 0.54 s, ``inlist_both_resets`` 0.29 and 0.33 s,
``code_write_reset`` 0.11 s), so the twelve runs come to about 24 s on an
idle machine, against sign-off's 40 s.

ECO 1
-----

ECO 1's bench is the patch ``eco/eco1-bench.patch``, applied after the
RTL's patch to A's ``tb/`` and to B's after ``eco/b-bench.patch``. It adds
``tb/svr_tb_eco1.svh``, which ``svr_tb.sv`` includes, and eight hooks of
one to three lines, each where the lines around it read the same in both
steppings. The released benches
are unchanged: they still require ``CONFIG[19:16]`` = 0, and the patched
bench requires 1.

A monitor follows every beat that the load port accepts, as the west stage
does: the first beat's ``ld_rows`` gives ``R = min(ld_rows, 1024)``, and a
batch whose beat count up to ``ld_last`` differs from ``2 * ceil(R / 8)`` (1
when ``R`` is 0) counts at the ``clk`` edge after the one that takes its
``ld_last``. Each read of ``LOAD_ERRORS``, in any test, must return the
count as it stands before the ``reg_clk`` edge that takes its address, and
each read of ``CONFIG`` revision 1. With ``f`` the first edge that sees
``rst_n`` low, reads taken from ``f`` to ``f + 5`` may return the old count
or 0, later ones the count since the reset; a register reset changes
nothing. The old count may also leave out a malformed batch whose
``ld_last`` was taken at or after ``f``, as the interface allows, though the
design counted every such batch in the runs below. The model's ``LoadErrorCounter`` holds the same rules without the
timing, with unit tests. A malformed batch is not scored, because its unsent
rows are undefined: its result beats must still come, end with ``res_last``,
and name its slice in well-formed slots with the valid ones first. Every
well-formed batch is scored and timed as before, those on either side of a
malformed one included.

``+load_errors=LIST`` runs these cases after the main test, in the same
simulation, so each stepping keeps its twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - case
     - run (A; B)
     - covers
   * - ``lengths``
     - ``workload``; ``workload``
     - 13 rows as 4, 3 and 5 beats; ``R`` = 0 as 2 and 1 beats; ``R`` =
       1,024 as 255, 257 and 256; 8 rows as 5, 64 as 3, 5 as 1, 1 as 2, 9
       as 3; ``ld_rows`` 2,047 as 256 and 255, 1,025 as 256; 100 as 25. The
       count is read after each batch's counting edge, and ``CONFIG`` once
   * - ``neighbours``
     - ``rows``; ``stall,rows``
     - twice, a malformed batch of 100 rows (25 beats, then 27) back to back
       among twelve well-formed ones: three before, the next slice's batch
       right after and the same slice's batch eight later
   * - ``edges``
     - ``phase``; ``commit,phase``
     - eight malformed batches with the ``ld_last`` beat held to a chosen
       edge ``L``, each with a read taken at ``L + d``: ``d`` = 0 and 1 (the
       counting edge) read the old count; ``d`` = 2, with the counting edge
       between ``reg_clk`` edges, and ``d`` = 3, the ``reg_clk`` edge after
       the counting edge, read the new count
   * - ``core_reset``
     - ``core_reset``; ``workload_inlist``
     - four core resets of 4 ``clk`` cycles, each with a count of at least
       1 and a malformed batch (64 rows sent as 17 beats) cut after six
       beats. Reads waiting at the release are taken at ``f + 4`` or ``f +
       5``; reads in the first ``reg_clk`` cycle after the release, taken at
       ``f + 6`` or ``f + 7``, must read 0. The rest of the cut batch (10
       beats under ``ld_rows`` 64) must then count as a batch of its own;
       kept, the two parts would have been well formed
   * - ``reg_reset``
     - ``reg_reset``; ``inlist_commit,code_write_reset,code_commit_reset``
     - three register resets of 4 ``reg_clk`` cycles with a count of at
       least 1, across a well-formed batch of 1,024 rows (kept, so not
       counted), across a batch of 64 rows sent as 17 beats (counted at its
       ``ld_last``) and just after a short batch; the first read after each
       release returns the count as it stood, that batch included
   * - ``back_to_back``
     - ``phase``; ``commit,phase``
     - four single-beat malformed batches (``ld_rows`` 1, 8, 16 and 1,024 in
       turn) taken at edges ``L`` to ``L + 3``, six times, with one read at
       ``L + d`` for ``d`` = 0 to 5. The reads must return 0, 0, 1, 2, 3 and
       4 above the count before, so each counting edge is read at and one
       edge after
   * - ``overruns``
     - ``commit``; ``inlist,a_program``
     - ``ld_rows`` 1 as 514 beats, 8 as 600, 5 as 1,026, 3 as 1,100 and
       1,024 as 768, each followed by a well-formed batch of the same
       ``ld_rows``. At 514, 1,026 and 768 beats a 9-bit count of beats due
       that simply wrapped would be back at 0 on the last beat
   * - ``row_counts``
     - ``copy``; ``inlist_reorder,entry_reset``
     - ``ld_rows`` 1 to 9, 16, 17, 63 to 65, 511, 513, 1,016, 1,017, 1,023,
       1,025, 1,032 and 2,047, each one beat short, well formed right after
       the short batch, one beat long and as a single beat with ``ld_last``
       (for ``R`` of 1 to 8 the short batch is the single beat), 80 batches
   * - ``held``
     - ``stall``; ``stall,rows``
     - a single malformed beat offered right after a commit and held through
       the copy (23 cycles on A, 30 on B), a batch of 64 rows in 15 beats
       with ``ld_valid`` low about half the time whose first beat waits
       through a copy (22 and 30 cycles), and a single beat held for at least
       60 cycles while every slice is busy and ``res_ready`` is low. Each
       must count once
   * - ``reset_sweep``
     - ``both_resets``; ``copy,core_reset,reg_reset,both_resets``
     - a core reset of minimum length with the last beat of a malformed
       batch (16 rows in 3 beats) offered at edge ``f + k``, ``k`` = -3 to 4,
       each ``k`` twice: with reads at ``f + 2`` and ``f + 6``, and at ``f +
       5`` and ``f + 9``. Reads up to ``f + 5`` may return the old count,
       with or without the batch, or 0, later ones 0. A beat still waiting
       at ``f + 3`` is withdrawn
   * - ``continuation``
     - ``core_reset``; ``workload_inlist``
     - four malformed batches (64 rows as 18 and as 17 beats, 1,024 as 250,
       13 as 3) cut by a core reset after 6, 16, 100 and 1 beats. The sender
       then sends the beats left as a batch under ``ld_rows`` 48, 0, 600 and
       5, which gives exactly their number, so the rest must not count and
       is scored. Kept across the reset, each cut batch and its rest would
       be malformed

The count wraps from 0xFFFF to 0, which the bench does not reach: that takes
65,536 malformed batches. The wrap is proved instead, by ``make
prove-load-errors-wrap`` on the unit of A's patched RTL, which B shares.
With the count starting at any value, every edge that sees the unit's reset
high adds one for a malformed batch and nothing otherwise, a batch being
judged by the proof's own beat count, and every edge that sees the reset low
leaves 0. The proof passes (dprove, 5.8 s, on commit df0c6b6, in the run
record *Survivor proofs*), and ``make prove-load-errors-wrap-selftest``
fails it at frame 1 on a copy of the unit whose count stops at 0xFFFF.

In the ``core_reset`` case the design reads the old count at ``f + 4`` and
at ``f + 5`` and 0 from ``f + 6``: the count takes the reset from the third
stage of the tree and clears at ``f + 5``, the sixth edge that sees the pin
low. The interface's ECO 1 section first put the clearing edge at the fifth at
the latest and had the first read that the port accepts after a core reset
return 0, while after a reset of minimum length that read can be taken at
``f + 4`` or ``f + 5`` and returns the old count. The interface now ties the
clearing to the edge at which ``BATCHES`` clears and says that a read in the
first ``reg_clk`` cycle after the pin rises can return the old count. The
bench accepts the old count or 0 through ``f + 5`` and requires 0 after
that (``ECO1_CLEAR_EDGES`` in ``svr_tb_eco1.svh``).

The ``reset_sweep`` case shows where the port stops taking beats and when
the count clears. The port took the last beat up to ``f + 2``, the edge at
which the flop behind ``ld_ready`` clears (Load stream's third ``clk`` edge
counted from the first that samples ``rst_n`` low). A batch that ended at ``f`` to ``f + 2`` was counted
at the next edge and read with the old count until the clear. Both
steppings read the same, with the count before the reset at 1:

.. list-table::
   :header-rows: 1

   * - last beat offered at
     - taken at
     - read at ``f + 2``
     - at ``f + 5``
     - at ``f + 6`` and ``f + 9``
   * - ``f - 3`` to ``f``
     - the same edge
     - 2
     - 2
     - 0
   * - ``f + 1``
     - ``f + 1``
     - 1
     - 2
     - 0
   * - ``f + 2``
     - ``f + 2``
     - 1
     - 2
     - 0
   * - ``f + 3``, ``f + 4``
     - not taken
     - 1
     - 1
     - 0

In the ``continuation`` case the read waiting at the release was taken at
``f + 4`` or ``f + 5`` and returned the old count, as in ``core_reset``.

A short batch's result beats can name rows at or above ``R``, left from an
earlier batch of its slice, which the undefined rows allow; the bench
therefore checks no row of a malformed batch.

Faults were put into copies of the patched RTL in the build folder and run
against all twelve runs of A (the late count also against B's). Each failed
the runs listed and passed the others:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fault
     - caught by
     - message
   * - count one ``clk`` edge late (A and B)
     - ``edges`` only
     - a read two edges after ``ld_last`` read the old count
   * - count at the edge that takes ``ld_last``, from the port
     - ``edges``, ``reg_reset``
     - a read at the counting edge read the new count
   * - a beat beyond the count not marked, so long batches not counted
     - ``lengths``, ``neighbours``, ``edges``, ``reg_reset``
     - the count read one low
   * - ``CONFIG`` revision 2, and the released RTL (revision 0)
     - all twelve, at the first read of ``CONFIG``
     - ``CONFIG`` read with the wrong revision
   * - count kept through a core reset
     - ``core_reset``
     - the count read 2 after the reset, 1 expected
   * - batch in flight kept through a core reset
     - ``core_reset``, at its first read
     - the main test's batches cut by core resets joined the next batch,
       which counted: 1 read, 0 expected
   * - count and batch cleared by the register reset too
     - ``reg_reset``
     - the count read 0 after a register reset
   * - ``ld_rows`` above 1,024 not clamped
     - ``lengths``; ``rows`` already in its main test
     - the 2,047-row batches counted
   * - ``R`` = 0 taken as two beats
     - ``lengths``; ``rows`` already in its main test
     - the one-beat empty batches counted

The released bench on the patched RTL fails all twelve runs of A at its
first read of ``CONFIG`` (0x00010888).

The six cases added for the review's rows were checked against six more
faults, again in copies of the patched RTL in the build folder. Each of the
eleven cases ran alone after the ``phase`` test on A, so 66 runs. We used
``phase`` because ``both_resets`` already trips the ``ld_rows`` and kept-batch
faults before any case runs, and every case then fails at its first read.
The registered ``ld_valid`` shows in every main test too, since they all
hold beats, so that fault was armed only once the count is not 0. Without
a fault, all eleven cases pass on A and on B.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fault
     - caught by
     - message
   * - two malformed batches on consecutive edges counted once
     - ``back_to_back`` only
     - the count read 1, 4 expected
   * - ``left_q`` a plain 9-bit decrement, with no mark held
     - ``overruns`` only
     - the batch of ``ld_rows`` 1 in 514 beats not counted
   * - bit 9 of ``ld_rows`` lost below the clamp
     - ``row_counts``, ``continuation``
     - the well-formed batch of 513 rows counted, and the rest under
       ``ld_rows`` 600
   * - the registered ``ld_valid`` in place of the handshake, once the
       count is not 0
     - ``held``, ``neighbours``, ``reg_reset``, ``row_counts``
     - in ``held`` the batch with bubbles read 24, 2 expected
   * - count cleared one edge late
     - ``reset_sweep``, ``core_reset``
     - the read at ``f + 6`` returned the old count
   * - ``open_q`` kept through a core reset
     - ``continuation``, ``core_reset``, ``reset_sweep``
     - the matching continuation under ``ld_rows`` 48 counted

Sign-off's bench check passes both changed tops with twelve runs each. Over
three checks beside other work the twelve runs took 10.6 to 12.3 s of
simulation for A and 23.2 to 29.5 s for B, against sign-off's 40 s; the
released tops took 10.1 to 10.7 s and 24.6 to 28.1 s in two checks under
the same load, so the load moves the sum more than the change does. Run one
at a time, the five runs with ``+load_errors`` took 0.1 to 0.3 s more each,
with about 5 us more of simulated time per stepping. The released tops'
checks still pass, since ``tb/`` is unchanged.

With the six added cases, ``make ci-bench-top-eco1-a`` and ``make
ci-bench-top-eco1-b`` pass lock, design and bench, 12 of 12 runs each, at
RTL on the sources of commit efc3c09. Under the load of other runs the
twelve runs took 10.98 s of simulation for A and 23.86 s for B, where the
same targets had given 12.72 s and 28.28 s on commit 3ae3e24. Run
alone after ``phase`` on A, the added cases take these ``clk`` cycles
(B's are within 6% of A's):

.. list-table::
   :header-rows: 1

   * - case
     - ``clk`` cycles
   * - ``back_to_back``
     - 1,484
   * - ``overruns``
     - 4,728
   * - ``row_counts``
     - 6,476
   * - ``held``
     - 1,078
   * - ``reset_sweep``
     - 3,156
   * - ``continuation``
     - 922

That is about 16 us of simulated time per stepping, which the mutant check
repeats for every mutant. The mutant and coverage figures of the changed
tops below and in their sign-off records come from the bench before them.
In the release run of commit 185e326, with the added cases, the mutant
checks of both changed tops again caught 28 of 30 and 20 of 20 in control
logic, with the same two survivors, and lines were covered 928 of 929 in A
and 961 of 962 in B (the sort unit's line in both).

At gate level the added cases found a deadlock in the slice, listed as a
miss in ``signoff/pending``. Sign-off's gate simulation starts each run from
random flop and memory contents (three seeds) and from all ones. On A's
changed top, ``phase`` with ``back_to_back`` and ``copy`` with ``row_counts``
fail with every seed, on the netlist from synthesis and on the final one
alike (``signoff run signoff/top-eco1.toml --only gatesim``, 20 of 24
items). A slice stops sending results after a single-beat batch whose
``ld_rows`` asks for more beats, and the load port then waits for that slice
for 50,000 cycles. The same runs fail at RTL with
``+verilator+rand+reset+2`` and seeds 1 to 3, so the RTL bench check, which
starts from zeros, cannot see it. B's changed top passes all 26 items with
the same seeds, by chance of its contents, since its slice logic here is A's.

The cause is in ``svr_slice_issue``. A batch of ``B`` beats writes the
identity words 0 to ``B - 1`` of vector macro 0, but the first pass reads
``ceil(R / 16)`` words. The issue window takes the valid bits of each word
as a run from slot 0, which every written word is. A word that still holds
power-up contents can have holes, and a hole that reaches entry 0 leaves the
window with nothing to issue and nothing to pop, so the pass never ends. In
A's seed 2, slice 4 stops at edge 5961 with ``entry_valid_q`` at
``0000000000101010``. A hole can also end a pass with stale entries left in
the window, which then stall the slice's next batch, well formed or not.
Well-formed streams never read an unwritten word, since a batch of
``2 * ceil(R / 8)`` beats writes every one of the ``ceil(R / 16)`` words
that its first pass reads, and a core reset clears the window. The released
RTL fails the same runs at the same edges as ECO 1's top patch alone, since
that patch leaves the slices and the load distributor as they were.

The released parts keep this stall as a known issue, with the warm-up as
its workaround (*Fluting-SVR interface*, Load stream). ECO 1's slice change
takes a slot of an arriving word as valid only when the valid bits of that
slot and of every lower slot are set (``incoming_valid``), so a word with a
hole gives its leading run and the pass goes on (*Fluting-SVR
specification*, Slice change). It is the patch ``eco/eco1-slice.patch``,
which ``make sources-eco1-a`` and ``make sources-eco1-b`` apply with ECO 1's
top and bench patches. The checks below run on those sources.

Short batches
^^^^^^^^^^^^^

The short-batch check drives svr_top's ports from its own testbench
(``tests/short_batch``) on each top's RTL. Both resets are held for their
minimum time, one predicate is committed that passes every loaded row, and
batches are sent as fast as ``ld_ready`` takes them, with ``res_ready`` held
at 1. Result values are not scored, since the rows of a malformed batch are
undefined. Only the arrival of each batch's ``res_last`` and the time of
each issue window pass are checked. The simulator builds the testbench once
and runs it from random flop and memory contents (``RANDOM_START`` in
``tools/simulation.mk``) with seeds 1 to 16.

.. list-table::
   :header-rows: 1

   * - target
     - top
     - passes when
   * - ``make check-short-batch-eco1-a``, ``-eco1-b``
     - changed tops, ``CONFIG[19:16]`` = 1
     - no batch stalls or comes late and no pass goes over its bound, in
       every case and seed
   * - ``make check-short-batch-a``, ``-b``
     - released tops, ``CONFIG[19:16]`` = 0
     - ``cold`` and ``cold-reset`` stall in at least one seed, and every
       other case passes as on the changed tops

A batch's ``res_last`` must come within 276 cycles of the later of the edge
that takes its last load beat and the previous batch's ``res_last``. That is
``L`` (12 at most), one pass of at most 128 groups plus 9 cycles, and 127
further beats after the first, since 1,024 survivors make 128 beats. A batch
waiting behind the one before sends its first beat at most 4 cycles after
that one's last, which gives 131 at most. A whole batch of 1,024 rows on
slice 2 or 6 with nothing ahead of it takes exactly 276 cycles, so the bound
leaves no margin for a slow batch. After the warm-up every word of vector
macro 0 holds identity rows in row order, so a short batch reads at most
1,024 rows in order and the same bound holds for it. Before the warm-up a
batch of fewer beats than the ``ceil(R / 16)`` words of its pass can read
words in any order, so it is held to ``12 + (16 * S + 16) + 5 + 127``
cycles instead, 1,184 for 64 words. The 5 cycles run from the
window's pass end to the next pass's start or the drain's start. They are
the 9 cycles of an ordered pass less the 4 that its window takes beyond its
groups, and a scratch copy of the testbench measured exactly 5 on both
steppings. A batch whose
``res_last`` has not come after 10,000 cycles counts as a stalled batch. The
testbench then applies a core reset, which drops that batch and the up to
seven behind it, and goes on with the next batch of the series.

Every pass of every slice is timed inside the slice. A pass starts at the
edge that takes ``start`` of the slice's issue unit, with ``start_words``
as its ``S``, and ends at the first edge after it that takes ``pass_end``.
It must end within ``16 * S + 16`` cycles (*Fluting-SVR interface*, Load
stream). An empty pass (``S`` = 0) sends one token with no read, and we
hold it to the same formula, 16 cycles. It took 5, as a pass over one row
does. A pass over its bound fails the case with its slice, ``S`` and
cycles, also when a core reset cuts it or the run ends first. A pass still
open at the end of the run, a ``pass_end`` without a pass and a ``start``
within a pass fail the case as well. Each slice is watched from its first reset, since its flops start
at random values.

The series has 63 batches: 36 short, 18 one beat short and 9 whole. The
short ones are single beats with ``ld_rows`` of 17, 33, 100, 300, 500, 1,024
and 2,047, and ``R`` = 1,024 in 2, 4, 16, 32 and 63 beats. The ones one beat
short are 1, 9, 17, 100, 1,000 and 1,024 rows in ``2 * ceil(R / 8) - 1``
beats. The whole ones are 0, 13, 16, 100, 1,024 and 2,047 rows. After a
warm-up every slice takes four or five short batches, two or three of them
single beats, and two or three batches one beat short. The warm-up is one
whole batch of 1,024 rows for each of the eight slices, whose results are
taken and discarded.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - case
     - run
   * - ``cold``
     - the series right after power-up
   * - ``cold-reset``
     - the same after one more core reset
   * - ``one-short``
     - 54 batches, one beat short (36) or whole (18), right after power-up
   * - ``warm``
     - the series after the warm-up
   * - ``warm-reset``
     - the series after the warm-up and a core reset
   * - ``cold-zero``
     - the series from zero contents, one run
   * - ``cold-full``
     - the series right after power-up, with every word of vector macro 0
       set to 16 valid rows of bank 0 at time 1 ps
   * - ``cold-empty``
     - the series right after power-up under the empty program, so the
       drain sends the identity vector as it stands and no pass runs

Random words rarely hold more than a few valid slots before their first
empty one, so their passes are short. ``cold-full`` gives the window the
slowest words it can take, one row a cycle for 16 cycles a word, so a short
batch's pass over unwritten words comes close to the bound. A single beat
of 1,024 rows writes word 0 and reads 63 full words, which takes
``63 * 16 + 2 + 4`` = 1,014 cycles against 1,040.

The results of the run of commit 54e1bba, seeds 1 to 16 (run record
*Short-batch check*):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - case
     - changed tops, A and B
     - released tops, A and B
   * - ``cold``
     - no stall, longest batch 276 cycles, longest pass 132 to 135 cycles
       over 64 words
     - 4 or 5 stalls in every seed (table below), each with passes cut by
       the core reset after 9,506 to 10,425 cycles
   * - ``cold-reset``
     - the same as ``cold``
     - the same stalls at the same batches in every seed
   * - ``one-short``
     - no stall, longest batch 276 cycles, longest pass 132 cycles
     - the same
   * - ``warm``
     - no stall, longest batch 229 cycles, longest pass 132 cycles
     - the same
   * - ``warm-reset``
     - no stall, longest batch 252 cycles (A) and 260 (B)
     - the same
   * - ``cold-zero``
     - no stall, longest batch 276 cycles
     - the same
   * - ``cold-full``
     - no stall, short batches 892 to 920 cycles against 1,184, longest
       pass 998 to 1,014 cycles over 64 words against 1,040
     - the same, since full words have no hole
   * - ``cold-empty``
     - no stall, and every batch sends ``max(1, ceil(R / 8))`` beats
     - the same, since no pass runs

The ``cold-empty`` case was added after that run and ran at commit
790d02b with the same seeds: it passed on all four tops, and the
self-test's case that expects one beat more than ``R`` gives fails it.
Under the empty program the drain counts its beats from ``R`` alone, so a
short batch's words can only change which rows its beats name and where
their empty slots fall. In every run the empty pass took 5 of its 16 cycles, which is the least
margin to the bound. The released window meets the bound on words without
holes, and fails it only by stalling.

Batches below count from 0 in the series, and the slice is the one the
batch went to, that is the batches since the last core reset modulo 8. Each
stall after the first came after the core reset that cleared the one before.
The released tops of both steppings stall at the same batches seed by seed,
because their memories start from the same words for a given seed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - seeds
     - stalls of ``cold`` on the released tops, slice at batch (rows in beats)
   * - 1 to 4, 8, 11 to 14
     - 3 at 3 (1,024 in 1), 2 at 14 (1,024 in 16), 2 at 25 (1,024 in 16),
       2 at 36 (1,024 in 1)
   * - 5 to 7, 9, 10, 15, 16
     - 1 at 1 (100 in 1), 0 at 10 (1,024 in 2), 2 at 21 (500 in 1), 0 at 38
       (2,047 in 1), 2 at 49 (1,024 in 1)

A batch one beat short never stalled, as expected, because its beats
(``2 * ceil(R / 8) - 1``) are never fewer than the ``ceil(R / 16)`` words
that the pass reads. A core reset is not a warm-up. It clears the window,
but the memory keeps its power-up contents, so the series stalls after it
exactly as without it, and short batches stall again after the core reset
that cleared a stall. A warm-up does survive a core reset, so it is needed
once after power-up. In a scratch copy of the testbench that printed the
windows at the stall, slice 3 of seed 1 held ``entry_valid_q`` =
``0000110111010010``, a hole at entry 0 as described above.

Each check also fails unless the start words of slice 0 (word 1 of vector
macro 0 and of bank 0, printed at time 0) differ between seeds and read
zero without random start. A run that cannot be built, run or parsed fails
its case, and so does a run whose pass monitor saw no pass.
``make check-short-batch-selftest`` runs the checks on bad inputs, each of
which must make them fail with the line given:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result in the run of commit 54e1bba
   * - the changed tops built with ECO 1's top and bench patches alone, that
       is on the released slice (``make sources-eco1-top-only-a``, ``-b``,
       in ``build/eco1-top-only``)
     - ``cold`` and ``cold-reset`` fail on A and on B, with stalls and
       passes over the bound in 16 of 16 seeds, for example slice 0 with 32
       words cut after 9,769 cycles against 528
   * - the changed top A with the bound at ``S`` cycles (``--pass-bound
       1,0``), ``warm``, seeds 1 and 2
     - fails with passes over the bound in both seeds, 64 words in 132
       cycles against 64
   * - the released top A from zero contents
     - ``cold`` fails with no stall in 16 seeds, and the start words read
       zero

Over the same run ``scripts/ci.sh short-batch`` took 36 s for the four
targets and the self-test 25 s, against 37 s and 9 s for the same steps on
commit 860b2da, measured one after the other on this machine. The check
uses one predicate only, does not bound the wait for ``ld_ready`` other than
by the 10,000-cycle watchdog, and was not run at gate level. The slowest
contents are shown for one pattern only. The bound on the window was not
proved.

Pass bound in the main testbench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's testbench may not reach inside the design and runs on netlists
as well, so ECO 1's bench patch checks the bound at the ports. Each enabled
predicate runs one pass, and each pass of a batch reads at most the
``ceil(R / 16)`` words of its first, because a word gives at most 16 rows.
A malformed batch's first result beat must therefore come within ``L`` plus
``16 * S + 16 + 5`` cycles for each enabled predicate after the edge that
takes its last load beat, or within 4 cycles of the last beat of the batch
before it. A batch that has sent nothing by then fails at once, with its
slice, ``S``, cycles and bound. For example, a single beat with ``ld_rows``
1,024 under ECO 1's two-predicate program on slice 5 must start its
results within ``11 + 2 * (16 * 64 + 16 + 5)`` = 2,101 cycles. Well-formed
batches keep their exact pass times, which lie far inside the bound. In the runs
below no malformed batch came nearer its bound than 34 of 86 cycles, so the
port-level bound only catches a gross slowdown or a stall. Sign-off's lock,
design and bench checks pass both changed tops with it, 12 of 12 runs each
(``make ci-bench-top-eco1-a``, ``-b``, on the sources of commit ab16edb).
Built for random contents and run one at a time from zeros, the twelve
runs of A took 13.6 to 16.0 s together in three repeats, against 14.1 to
18.2 s with the bench before the change, so the cost is within the spread.

Runs from random contents
^^^^^^^^^^^^^^^^^^^^^^^^^

``make check-bench-random-eco1-a`` and ``make check-bench-random-eco1-b``
run the main testbench's runs with ``+load_errors`` at RTL from random flop
and memory contents, as sign-off's gate simulation starts them. The
simulator builds the bench with ``SIMULATE_RANDOM`` and runs every such
plusargs line of the changed top's design file with seeds 1 to 3 and
``+period_ns`` of its clock, nine lines on A and eight on B. A run passes
when it ends in ``BENCH PASS``. The check also fails unless ``res_data``,
which the bench prints before the first edge and which comes straight from
flops, differs between seeds and is never zero.

.. list-table::
   :header-rows: 1

   * - run of commit 54e1bba
     - A
     - B
   * - changed top
     - 27 of 27 runs pass, 10 s
     - 24 of 24 runs pass, 15 s
   * - changed top on the released slice
     - ``back_to_back`` and ``row_counts`` fail in seeds 1 to 3
     - ``row_counts`` fails in seeds 1 to 3
   * - failures in seed 1
     - in ``back_to_back`` batch 109 (``ld_rows`` 1,024 as 1 beat) on slice
       5 has sent nothing after 2,102 cycles, bound 2,101, and in
       ``row_counts`` batch 584 (``ld_rows`` 63 as 1 beat) on slice 0 after
       182 cycles, bound 181
     - in ``row_counts`` batch 59 (``ld_rows`` 511 as 1 beat) on slice 3 has
       sent nothing after 1,079 cycles, bound 1,078

On the released slice A fails the same two runs as sign-off's gate
simulation of release 1.3's first candidate (commit 185e326) did, and B,
whose gate simulation passed, fails ``row_counts`` at RTL. ``make check-bench-random-selftest`` runs the check on those two
tops and from zero contents on A's changed top, which it must reject
because ``res_data`` starts at zero. It passed 3 of 3 in the run above. CI
runs both targets in 27 s and the self-test in 34 s. Gate-level runs of the
changed tops with the slice change are left to sign-off.

Proofs behind the warm-up
^^^^^^^^^^^^^^^^^^^^^^^^^

The warm-up rests on a property of the slice that the simulation cannot
show for every input: every word that a slice writes into either vector
macro has its valid slots as a run from slot 0, so a written word never
holds a hole. We prove this on the whole slice of both steppings with
``make prove-vector-prefix`` (described in *Survivor proofs*), which CI
runs with its self-test. Every flop of the slice starts
at any value, as at power-up, and the writes at the macro pins (``ce_in``,
``we_in`` and ``wd_in``) are judged from the edge after the first edge that
sees the slice's reset. The memory macros are cut out, so their read data
are free in every cycle, which stands for any power-up or stale contents.
All slice inputs are free, including later core resets, and no protocol
assumption is used. The property directed reachability engine proves it in
8.0 s for A and 9.0 s for B, most of which builds the model (run of commit
11d4926, run record *Vector prefix proof*). ``make
prove-vector-prefix-selftest`` fails it on two mutants that number a word's
slots from the top, in the load writer's identity word (frame 5) and in the
compactor's flushed word (frame 27). The proof covers the shape of written
words only. That the warm-up writes all 64 words of vector macro 0, and that
a word without a hole cannot stall the issue window, are proved below, and
the macros are taken to store the word that is written.

``make prove-issue-progress`` proves the other two facts on both steppings
(B's issue unit, loader and vector port are A's files unchanged), from the
same free start after the first reset. The identity word check below runs on
the released load writer. The issue window check (``issue_progress``) runs on
ECO 1's changed issue unit with the macro's words entirely free, and is
described with the slice change (Slice change, below). It covers the
released unit for the warm-up too. The two units differ only in the slots
that they take from an arriving word, and from a word without a hole both
take exactly its valid slots. After a warm-up every word that a pass reads
has no hole, so the released window then moves as the changed one does and
every pass ends.

Up to commit 70281b0 the check ran on the released unit with one assumption
instead: in the cycles where ``arrive_real_q`` is set it kept only the run of
valid slots from slot 0 of ``read_data``. Under it pdr proved the window and
queue shapes and a coarser measure of the work left (17 for each step a word
still had to take, 1 for each entry) in 16.1 s for A and 17.8 s for B (run
record *Issue progress proof*). A scratch copy of the present check with that
assumption put back, run on A's released unit, proved every claim including
the pass time (dprove, 61.3 s on commit ff85c30). The copy is not kept.

The identity word check (``identity_words``) takes the load writer and the
vector port, with the port's pass and drain requests and ``idle`` free. A
batch's beats are counted as the load writer takes them, from the one that
starts the batch, and ``R`` is ``ld_rows`` of the first beat clamped to
1,024. Beat ``n`` below ``ceil(R / 16)`` must give, one edge later, a write
at address ``n`` of vector macro 0 with identity word ``n`` at the pins
(slot ``s`` valid with row ``16 * n + s`` when that row is below ``R``, zero
otherwise), and the load writer raises ``identity_write`` on no other beat.
A warm-up batch of 1,024 rows therefore writes words 0 to 63 with its first
64 beats. Later writes into macro 0 come from passes, and their words hold
no hole (``vector_prefix``). Beats past 256 are not judged, because a batch
that long wraps the load writer's 8-bit beat count and writes its identity
words again from address 0 (the first run, which judged them, failed at pdr
frame 515). The check also claims that the load writer's beat count and held
rows match its own while a batch is open, which the induction needs.

The check passes on both steppings (pdr, 8.0 s for A and 7.9 s for B, run of commit ff85c30,
run record *Slice ECO proofs*), and its self-test fails it on the slot order
reversed (dprove frame 5) and on ``ld_rows`` bit 10 dropped from the clamp
(frame 3).

The mutant and coverage checks of the changed tops ran in sign-off's
``signoff run signoff/top-eco1.toml --only coverage,mutants`` for A and in
the whole sign-off of top-b-eco1 for B. Both catch 28 of 30 mutants and 20
of 20 in control logic. One mutant of the draw fell in
``svr_top_load_errors`` (a constant bit of the first beat's count) and was
caught by ``lengths``. The two survivors in each stepping are the load
writer's clamp and the issue unit's fetch flag, the same mutants that
``make prove-survivors`` proves to leave the ports unchanged (Mutants,
above). Lines are covered 928 of 929 in A, the one left the sort unit's
line that the released top leaves too, and 99.9% in B.

Slice change
^^^^^^^^^^^^

At revision 1 the issue window takes the slots of an arriving word only up
to its first empty one (*Fluting-SVR specification*, Slice change). The
proof ``issue_progress`` (``make prove-issue-progress``) shows on both
steppings that no memory contents can then stall the window, and that a
pass keeps to the interface's bound. It takes ``svr_slice_issue`` from
ECO 1's sources alone, with ``reset``, ``start``, ``start_words`` (0 to 127),
``column_high`` and ``read_data`` free in every cycle, so the macro's words
are any words at all. Every flop of the unit starts at any value, as at
power-up. The claims are judged from the edge after the first edge that sees
``reset`` high, and later resets, starts and restarts stay free. In every
cycle:

- an arriving word is taken up to its first empty slot (for valid bits
  ``v``, the slots ``v & ~(v + 1)``), and no slot is taken in other cycles;
- the window's valid entries are a run from entry 0, and ``fill_q`` marks
  its length;
- the head word's valid slots are a run from slot 0 (none when no head word
  is held), and a spare word is a run too and is held only behind a head
  word;
- at most two words are held or in flight, and a fetch or arrival flagged
  real is a fetch or arrival;
- ``finished`` is set exactly when the pass is active, ``start`` is low and
  no token, word or entry is left;
- a measure of the work left falls in every cycle with work left and
  ``start`` and ``reset`` low;
- a pass started on an idle unit never has more work left than its budget,
  and has none once the budget is spent.

The measure counts the cycles that the work left can still take:

.. list-table::
   :header-rows: 1

   * - part
     - weight
   * - word not yet in the window (token, fetch, arrival, spare or head
       word)
     - 16
   * - window entry
     - 1
   * - possible bubble: each cycle that the next word still needs to reach
       the head (3 as a token, 2 at fetch, 1 at arrival), less one for every
       8 entries, or part of 8, left in the window
     - 1

A window with an entry at its head issues at least that entry. A popped word
gives up 16 and adds at most 16 entries, and it issues at least one of them
unless it is empty. A cycle with nothing to issue moves the next word one
step closer. So the measure falls by at least one in every cycle of a pass.
A pass of ``S`` words that starts on an idle unit holds ``S - 1`` tokens and
one fetch after its start edge, a measure of ``16 * S + 2``. The check's
budget starts there (``16 * max(S, 1) + 2``, since an empty pass sends one
token) and falls by one each cycle. With work left in no cycle after the
budget is spent, ``pass_end`` rises at most ``16 * max(S, 1) + 3`` edges
after the edge that takes ``start``. For 64 words that is 1,027 cycles,
within the interface's ``16 * S + 16`` (1,040). The bound is reached: with
the budget one cycle smaller, a pass of one word whose 16 slots all name
row 0 issues one entry a cycle and still holds one entry when the budget is
spent. A reset or another start ends the timing of a pass. In the slice a
pass starts only after the one before has ended, and the unit is empty once
``finished`` rises, but the proof does not include the sequencer and so does
not show that.

Both steppings are proved by dprove in 47 to 48 s, run side by side (run of
commit ff85c30, run record *Slice ECO proofs*). The model has 674 inputs,
411 latches and 11,080 AND nodes. Without the two budget claims the check
closes in 5.5 s (pdr, scratch copy), and the claim that the work left stays
within the budget, alone, was undecided after 300 s. The self-test fails the
check on each of its bad inputs, on both steppings at the same frames:

.. list-table::
   :header-rows: 1

   * - bad input
     - claims
     - fails at frame
   * - released unit (``rtl``, ``build/b/src/rtl``)
     - all
     - 3
   * - released unit
     - measure alone (stall)
     - 6
   * - released unit
     - pass end alone (hang)
     - 6
   * - changed unit, budget one cycle smaller
     - no work left after the budget
     - 19
   * - chain cut at slot 8 (``issue_chain_cut``)
     - all
     - 3
   * - slot 0 taken as valid (``issue_first_forced``)
     - all
     - 3

We replayed A's traces from the bounded model checker in a VCD (valid bits
below are slot 15 first, frames from the reset). In the first, a word whose
only valid slot is slot 8 arrives at frame 3 and the released unit takes
slot 8. In the stall trace a pass of one word reads valid slots 2 to 7 and
10 to 15, and from frame 5 the window holds ``1111110011111100`` with entry
0 empty. It issues nothing while an empty word from a restart is popped,
and the measure stays at 28. In the hang trace the window holds
``0000000000000010`` from frame 5, and ``finished`` stays low. Both traces
restart the pass during it, which the sequencer does not do. With the chain
cut at slot 8 the stall and hang claims alone fail at frame 6 as well (bmc3,
by hand). With slot 0 taken as valid they held for 14 frames (bmc3, 60 s),
since that mutant makes no hole, and only the first claim catches it.

The other proofs that read the issue unit run again on ECO 1's sources with
``make prove-slice-eco1``: the fetch flag survivor (``issue_fetch``), the
two whole-slice links of the sequencer survivors' proofs (``slice_quiet``,
``slice_busy``) and the vector word shape (``vector_prefix``). All four are
proved on both steppings, and ``make prove-slice-eco1-selftest`` fails all
five bad inputs of each. All 19 proofs of ``make prove-survivors`` were also
run once on the changed sources of both steppings, with the counts of the
released sources: 18 proved and 1 open, and 18 caught by the self-test.
``make prove-survivors`` and ``make prove-vector-prefix`` on the released
sources, and their self-tests, keep their counts (18 proved, 1 open and 18
caught; 1 proved and 2 caught, for each stepping).

B-LP, the low-power build of stepping B at revision 1, changes what the
vector port writes: bits 14 to 10 of a slot repeat row bits 4 to 0, so slot
1 of beat 0 is written as 0x8401 instead of 0x8001. An empty slot still
writes 0, because the load writer gives it row 0. On B-LP's sources the
identity word check therefore expects the repeated bits, and its harness
connects the port's new ``scan_en``. The memory clock gates are modelled on
the sampled clock like every other gate, and the memories stay cut out.
``make prove-lp`` runs ``vector_prefix``, ``identity_words`` and
``issue_progress`` on ``build/lp/src``, and ``make prove-lp-selftest`` runs
their bad inputs there, with one more: the identity word check with A's and
B's expectation (bits 14 to 10 zero), which must fail on the new port. Both
targets were run on commit 6dac388 and ended with ``3 proved, 0 open
(listed), 0 failed`` and ``11 caught, 0 not caught``. ``make
prove-issue-progress``, ``make prove-vector-prefix`` and their self-tests
ran on A and B at the same time and kept their verdicts, which also makes
the times below longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - proof on B-LP
     - result
     - bad inputs
   * - ``vector_prefix``
     - proved, pdr, 10.4 s
     - both fail (bmc3 frames 5 and 27)
   * - ``identity_words``
     - proved, pdr, 11.7 s
     - all three fail: bits 14 to 10 zero (dprove frame 5), slot order
       reversed (frame 5), clamp bit dropped (frame 3)
   * - ``issue_progress``
     - proved, dprove, 73.1 s
     - all six fail (frames 3 to 19)

Sign-off's mutant and coverage checks of the changed slices
(``slice-a-eco1`` and ``slice-b-eco1``, ``--only mutants`` and ``--only
coverage``, on commit 860b2da with ``eco/eco1-slice.patch`` applied, run
record *Slice ECO mutants*) give:

.. list-table::
   :header-rows: 1

   * - check
     - A
     - B
   * - mutants, all modules
     - 30 of 30 (two equivalent)
     - 30 of 30 (two equivalent)
   * - mutants, control logic
     - 18 of 20
     - 18 of 20
   * - coverage, lines
     - 415 of 415
     - 432 of 432
   * - coverage, branches
     - 165 of 165
     - 167 of 167

The mutant counts are those of the released slices, and B's coverage is that
of ``slice-b`` (Mutants and Stepping B, above).
The two survivors in each stepping are the released slice's: the sequencer's
report flag reset value inverted (``svr_slice_sequencer.sv`` line 220 in A,
263 in B) and the select of table entry 7 stuck at 1 (line 84, 93). The
proofs that cover them in the released slice (Mutants) hold for the changed
slice as above. The equivalent mutants are a clock gate enable of the
crossbar held at 1 and ``fill_q[4]`` held at 0 in the window's tail
placement.

No mutant of either draw falls on the new lines of ``svr_slice_issue.sv``.
They are covered as lines, but no bench run reads a word with a hole,
because the bench starts from zero memory contents and every word that it
reads is either written by the slice, which writes no hole, or zero. Both
mutants of the self-test, put by hand into a copy of A's changed sources,
pass every bench run of ``top-a-eco1`` (``--only bench``, 16 of 16 items),
so the new logic rests on the proof. The short-batch check, which starts from
random contents, finds no stall with the change: ``make
check-short-batch-eco1-a`` and ``-b`` run the ``cold`` and ``cold-reset``
cases without a stall in any of the 16 seeds, which their revision 1 rules
require (Short batches, above). Run by hand on copies of A's changed
sources at commit 46eaba6 (``scripts/check_short_batch.py --sources``),
the check fails the chain cut at slot 8 in ``cold`` and ``cold-reset`` (16
of 16 seeds stall) and passes slot 0 forced valid in every case. That
mutant only lets a word whose slot 0 is empty count a row from it, which
breaks the interface's rule that a word counts up to its first empty slot
but never stops a pass, and the short-batch check does not judge which rows
a short batch's beats name. It rests on the proof alone.

ECO 2
-----

ECO 2's bench patch (``eco/eco2-bench.patch``, after ECO 1's) adds the case
``long_batches`` to ``+load_errors``, and the bench runs of every ECO 2
build name it after ``row_counts``. Under predicates 0 and 3, each passing
values from 0 to 0x7FFFFFFF, slice 0 takes 1,024 rows as 264 beats and then
1,000 rows as 258 beats, in as many cycles, with ``res_ready`` held at 1.
The beats past the row count are all ones, and each long batch is followed
by a well-formed batch on each of the other slices and one more on slice 0.
The long batches are counted in ``LOAD_ERRORS`` and scored exactly from the
rows that they sent (128 and 125 result beats), where ECO 1's cases leave
every malformed batch unscored. The case fails on the bench itself if a long
batch goes to another slice or takes another number of cycles.

``make check-long-batches`` runs that bench run from random start contents
(seeds 1 to 3) on the ECO 2 sources of A, B and B-LP, and every run passes.
``make check-long-batches-selftest`` runs it on the same builds without the
mend, with the same bench, and passes only when every seed of each fails on
the first long batch's rows. Both are in CI. The case does not score ECO 1's
other batches of more than 256 beats (``lengths``, ``overruns``).

The changed builds' own checks are ``make own-checks-eco2-a``, ``-b`` and
``-lp``: the scan shift at both levels, the four-state reset run, flat
timing with the sign-off runs' parasitics, the size check with utilization
from the placement that ECO 2 starts from, and B-LP's memory clocks.

A four-state run of the bench (the simulator's four-state mode from an
unknown start) was tried once outside the project's checks, and its
``row_counts`` case failed on ECO 1's A build, with or without ECO 2:
malformed batch 580 (17 rows as one beat, slice 4) sent no result beat
within its bound of 117 cycles. This was not followed up, and no check of
the project runs the bench in four-state mode.

Project checks
--------------

The sign-off command covers the bench, gate simulation, coverage, mutants,
equivalence and layout. The project's own checks cover the rest and are run
by ``make own-checks``, each with a self-test (``make own-checks-selftest``)
that shows it failing on a bad copy:

- a scan shift simulation through every chain of each level's netlist;
- a four-state simulation of the top's RTL in which no control output may be
  unknown after the resets have acted;
- flat timing of the top with the eight slice netlists and their parasitics,
  in both modes at SS and FF;
- the size check, which fails when the cluster's placed cells exceed its
  target, when the SLVT share of a level or of the cluster exceeds 25% or when
  the clock arrivals at a top-level interface's port registers spread over
  more than 30 ps, and reports utilization, cells by kind and clock delays
  against the plan;
- the floorplan and scan check of the placed slice that CI runs
  (``make check-floorplan``, with ``make check-floorplan-selftest``).

``make own-checks-b`` runs the same five checks on stepping B, built in
``build/b``, with B's sign-off runs (``make check-scan-slice-b`` and so on).
``make own-checks-lp`` runs them on B-LP (``build/lp``, with B's plan and
bounds in the size check), and one more that only B-LP needs: each memory's
clock pin must rise on the cycles in which its enable is high and on no
others, within 1% of the clock rate, read from the workload activity of
slice-b-lp's sign-off run (``scripts/check_memory_clocks.py``). A gate held
open changes no result, only power, so the bench cannot see it. ``make
check-memory-clocks-lp-selftest`` holds one bank's gate open in a copy of
the activity, which must fail, and did on the record run. On release 1.3's
slice-b-eco1, whose memories have no gate, the check fails all ten
memories (a clock edge on every cycle against enables of 6.9% to 27.0%).
On B-LP's record runs ``make own-checks-lp`` passed 6 of 6, with flat hold
at FF +0.7 ps from ``res_ready``, the thinnest figure of the build.

``make power-breakdown SIGNOFF_RUN=build/signoff/NAME`` splits a sign-off
run's power by kind and by unit (``scripts/power_breakdown.py``); its
self-test fails a truncated instance table and a wrong stated memory
power.

Flat timing and the size check take each level's parasitics from its
sign-off run when that run read the same layout, that is when the DEF the
run wrote of its layout equals the level's ``final.def`` byte for byte, and
otherwise from the finish stage's SPEF if it is as new as the final
database; flat timing prints which it read. Before commit 127f3b2 the choice
went by file dates alone, so a finish stage that rewrote an unchanged
database made the checks read the finish stage's extraction: the record runs
of tJ and B-t3 read the slices' parasitics that way (A's flat setup at SS
+9.7 ps there, +9.8 ps with sign-off's at both levels, in the release run and
since). Two self-test cases give a top whose ``final.def`` differs from the
sign-off run's and which has no finish-stage SPEF; both checks must then
report that they cannot run. The size check as it was before the change
passed that case (10 passed, 0 failed), and fails it since.

The size check judges each stepping against its own figures:

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - judged as
   * - cluster cells as placed
     - 206,000
     - 222,000
     - fails above
   * - slice utilization at placement
     - 44%
     - 48.0%
     - reported for A, fails above for B
   * - slice cells as placed
     - 22,000
     - 26,000
     - reported with the distance
   * - top cells as placed
     - 30,000
     - 30,000
     - reported with the distance

A run for B without B's top fails as unable to run. On the final databases
of runs c5 and tH, A passed, with 185,998 placed cells in the cluster
(8 x 19,798 + 27,614). On those of runs B-s1 and B-t1, B's cluster passed
with 215,556 cells (8 x 22,880 + 32,516), and B's slice missed its
utilization bound at 49.1%, which the pending list then held open
(``own-size-b:slice_utilization``), so the check ended ``OPEN``. On release
1.1's B-s2 and B-t5 it passes 11 of 11 items, with the slice at 47.9% and
the cluster at 209,271 cells (8 x 22,339 + 30,559), and the pending list
(``tb/pending`` then, ``signoff/pending`` later) was empty. The list is
``tb/pending`` again since the bench was locked for the low-power build.
On B-LP it passes 11 of 11, with the slice at 48.0% (2,917.6 um2, 0.1 um2
under the bound) and the cluster at 213,095 cells (8 x 22,557 + 32,639).
The self-test shows the cluster item failing against a target
of one cell. Its two cases of pending rows, a row on the cluster item (which
passes) and a row on no item, fail as they should. The whole self-test
(``make own-checks-selftest``) passed 20 of 20 cases on A's databases of runs
c5 and tJ. Before the two cases above were added it passed 18 of 18 on runs
c5 and tH, after one fix: the scan check had stopped with a Python error on
the truncated netlist instead of reporting that it could not run, and the
netlist reader now turns an unreadable statement into a read error.

The flat timing check named the first path of its report in a failing item,
which in B-t4 was ``rst_n`` (a path with 721.9 ps of slack, whose group comes
first) for a miss on ``res_ready``. It now names the path with the least
slack. The self-test has no case for the name, and the fix was seen on
B-t4's failing report only.

CI and sign-off
---------------

CI runs ``make ci`` through ``.ci/run``. It runs:

- the model's unit tests, and the test cases regenerated and compared
- ``signoff run --only lock,design,bench`` on both levels of both steppings
  and on both ECO 1 tops
- the short-batch check of all four tops and the ECO 1 tops'
  malformed-batch bench runs from random contents, each with its self-test
- the proofs behind the warm-up and those of the slice change, each with
  its self-test
- ``signoff run --only lock,design,bench`` on both levels of B-LP, and the
  revision 1 proofs on B-LP's sources with their self-test
- ``signoff run --only lock,design,bench`` on both levels of A, B and B-LP
  with ECO 2, and the long-batch case from random contents with its
  self-test
- the coverage check on both levels, and the mutant check on both levels
  of A
- the slice through global placement and scan stitching, with that netlist
  proved equal to the RTL, and ``signoff run --early`` on both levels
- the floorplan and scan check of the placed slice, with its self-test

The last line reads ``ci: N passed, N failed``. The bench runs every case
of the plan reviews (*Fluting-SVR design review*, ER-1 to ER-24). On a
clean clone with an empty HOME, commit 4b30862, the first with ECO 2's
steps, gave ``ci: 43 passed, 0 failed`` in 21 min 20 s, on a machine that
ran two sign-off runs of tops beside it, and commit c38aed6 the same in
16 min 22 s beside one (9 min 11 s for the 35 steps of commit 8a690ee on an
idle machine).

Of ECO 1, CI thus runs the lock, design and bench checks at RTL, the
short-batch check, the bench's runs from random contents and the proofs.
The layouts, the frozen and goal checks, equivalence, gate simulation,
mutants and coverage of the changed levels, timing, power, DRC and the
own checks of the ECO levels run only in ``make signoff``.

``make signoff`` rebuilds both levels of both steppings from the RTL to GDS
(A into ``build/slice`` and ``build/top``, B into ``build/b``), makes
ECO 1 on both slices and both tops (``build/eco1``), lays out B-LP whole
(``build/lp``) and makes ECO 2 on the revision 1 and B-LP slices
(``build/eco2``). It runs the sign-off command on all 16 configurations, with ``SIGNOFF_FLAGS=--release`` for a
release or ``--record`` to renew ``runs/signoff.csv``. The two flags do not
combine. The slices run two at a time, because four side by side next to a
hand-off build lost three runs to the kernel's out-of-memory killer, and
the tops run one after the other. Then come the project's own checks of
each stepping, of each ECO 1 stepping, of B-LP and of the three ECO 2
builds (``make own-checks``, ``make own-checks-b``, ``make
own-checks-eco1-a``, ``make own-checks-eco1-b``, ``make own-checks-lp``,
``make own-checks-eco2-a``, ``-eco2-b`` and ``-eco2-lp``).
They shift through every chain, look for unknown control outputs after
reset and time the cluster flat in both modes at SS and FF, and for the
released steppings they run the size check as well (Project checks,
above). Each stage is redone only when the content of its inputs has
changed. Last, ``make check-a-unchanged``, ``make check-b-unchanged`` and
``make check-eco1-unchanged`` compare A's netlists, DEF and GDS with those
of release 1.0, B's with those of release 1.1, and those of the four ECO 1
builds with release 1.3's (``runs/eco1-builds-release-1.3.sha256``, written
by ``sha256sum`` from the build folder of release 1.3's release run).

``scripts/release_excerpt.sh LOGS COMMIT RELEASE`` writes the excerpts kept
in ``runs/`` (``release-N.txt`` and ``own-checks-*.txt``) from the logs of a
``make signoff`` run. ``make prove-survivors`` runs its proofs (Mutants,
above) on both steppings' RTL in about five minutes, and ``make
prove-survivors-selftest`` shows each proof failing on a bad input.

Not covered
-----------

Simulation cannot show a reset pin that falls inside a flop's setup window;
the synchronizers that sample both resets on assertion as well as release are
the design's answer to that case, and the crossings check holds their
structure. The macros are modelled from their pin lists and typical views,
so every figure that involves their timing or power is an estimate.
