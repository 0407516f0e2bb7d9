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

The slice change was made on the final slices of release 1.2 (runs c5 and
B-s2), and the top change on its final tops (runs tJ and B-t5) with the
changed slices in the released ones' places. For integration it means the
following.

.. list-table::
   :header-rows: 1

   * - item
     - A with ECO 1
     - B with ECO 1
   * - cells added to each slice, fill aside (none moved, removed or resized)
     - 25
     - 25
   * - cells added to the top, fill aside (none moved, removed or resized)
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
   * - power estimate of the top (sign-off)
     - 462.9 mW (462.7 before)
     - 465.3 mW (465.2 before)
   * - hand-off
     - ``make handoff-eco1-a``
     - ``make handoff-eco1-b``

The figures are those of release 1.3's run (run records *ECO 1 on the
released slices* and *ECO 1 on the released tops*). Port budgets, clocks,
resets, pins, the floorplan and the slices' abstracts are those of release
1.2, and the slices' timing views differ from release 1.2's by at most
0.21 ps (A) and 3.2 ps (B). Scan test patterns must follow chain 17's new
length.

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
