Fluting-SVR changes
===================

Each release of Fluting-SVR is one commit of this repository from which a
clean ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every layout from the
RTL and signed it off. The table gives what each release changed for a chip
team that takes the block. ECO 1 is built on both steppings but is not yet
a release, because two gate-level runs of A's changed top stay open (Known
issues).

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

ECO 1, toward release 1.3
-------------------------

ECO 1 counts load batches whose beat count at ``ld_last`` differs from the
count that ``ld_rows`` asks for (*Fluting-SVR interface*, ECO 1). A part with
it reads 1 in ``CONFIG[19:16]``, and a released part reads 0 there, so
software can tell the two apart before it reads ``LOAD_ERRORS``, which reads 0
on a released part because the address was unlisted. Nothing else changes at
the ports. A malformed batch still ends at ``ld_last`` and still sends its
result beats, as in the released parts, apart from the stall under Known
issues.

The change was made on the final layouts of release 1.2's tops, runs tJ (A)
and B-t5 (B), with every placed cell, the clock trees, the outline and the
pins kept. For integration it means the following.

.. list-table::
   :header-rows: 1

   * - item
     - A with ECO 1
     - B with ECO 1
   * - cells added to the top, fill aside (none moved, removed or resized)
     - 339
     - 282
   * - scan chain 17 (``clk``, top level)
     - 843 flops (817 before)
     - 888 flops (862 before)
   * - sign-off setup at SS / hold at FF
     - +18.4 ps / +5.1 ps
     - +13.9 ps / +4.8 ps
   * - power estimate (sign-off)
     - 463.1 mW (462.7 before)
     - 465.6 mW (465.2 before)
   * - hand-off
     - ``make handoff-eco1-a``
     - ``make handoff-eco1-b``

The figures are those of the sign-off runs with ``--record`` of the layouts
that ``make final-top-eco1-a`` and ``final-top-eco1-b`` built with the
scripts of commit 693dc7e (run record *ECO 1 on the released tops*). Port
budgets, clocks, resets, pins, the floorplan and the slice views are those
of release 1.2. Scan test patterns must follow chain 17's new length. The
open items of ECO 1 are listed in the README's status.

Known issues
------------

A load batch of fewer than ``ceil(R / 16)`` beats can stall the slice that
takes it, in every release and with ECO 1 (*Fluting-SVR interface*, Load
stream). The slice reads words of its selection vector that the missing
beats would have written, and where such a word still holds power-up
contents the issue window can wait for ever. The load stream then stops
when that slice's turn comes, until a core reset. Well-formed streams, and
batches one beat short or long, are not affected. One whole batch of 1,024
rows to each slice after power-up prevents the stall for good, and a core
reset alone does not. The cause, the check that shows both at RTL on both
steppings, the proofs behind the warm-up, and a fix in the slice are in
*Fluting-SVR verification*, ECO 1.
The fix needs the slices laid out and signed off again and has not been
made.
