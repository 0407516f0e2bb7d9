Verification
============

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
     - 29 of 30
     - 18 of 20
     - the mutant check of the slice (signoff run --only mutants)

The five-predicate case of the ``reorder`` run catches slice 7 reporting its
third table entry's program index with bit 0 cleared, and the ``copy`` run
catches a table copy allowed to start on the edge where a new order is
applied. Two mutants survive at the top:

- A clamp of ``ld_rows`` with bit 9 of its compare input forced to 1
  (``svr_slice_loader``). It gives the same result for every input, so no
  test can show it.
- The reset value of a fetch flag in slice 3's issue unit inverted
  (``svr_slice_issue``). The phantom fetch clears three edges after the reset,
  long before the table copy lets a batch in, so no test can show it.

Three survive at the slice:

- The arriving word always counted among the words that the vector reader
  holds (``svr_slice_issue``). The reader then runs one word less ahead of the
  window, and some passes over vectors with bank conflicts take a few cycles
  longer, with the same results. In the ``rows`` run with this mutant applied
  by hand, a pass over 59 words takes 130 cycles instead of 127. The interface
  gives no time for a pass with bank conflicts, so the bench has no bound to
  hold it to. This one is open.
- The reset value of the sequencer's report flag inverted
  (``svr_slice_sequencer``). The slice sends one pass report right after the
  core reset, while every slice is still marked as reporting stale counts, so
  the reorder unit drops it and no test can show it.
- The select of table entry 7 stuck at 1 (``svr_slice_sequencer``), so that
  every table write also lands in entry 7. A copy always writes the eight
  entries in order, entry 7 last, so entry 7 ends with its own words and no
  test can show it.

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
- utilization, SLVT share, cells by kind, clock delays and port-register
  skew against their targets;
- the floorplan and scan check of the placed slice that CI runs
  (``make check-floorplan``, with ``make check-floorplan-selftest``).

Not covered
-----------

Simulation cannot show a reset pin that falls inside a flop's setup window;
the synchronizers that sample both resets on assertion as well as release are
the design's answer to that case, and the crossings check holds their
structure. The macros are modelled from their pin lists and typical views,
so every figure that involves their timing or power is an estimate.
