Lane count
==========

``LANES`` sets the rows a slice issues per cycle (6 to 8) and is chosen to
bring the cluster as placed, with the clock trees and hold repair, nearest the
planned 206,000 cells. We counted the cells at the first synthesis, at the
first placement and on the first routed databases of both levels with eight
lanes, and placed the slice once more with seven lanes to see what a lane
costs.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes
     - 7 lanes
   * - slice cells at synthesis (macros included)
     - 16,501
     - not synthesized alone
   * - slice cells at placement, taps aside
     - 18,090
     - 17,039
   * - slice cells with clock tree and hold repair
     - 22,194
     - about 21,100 (estimate)
   * - top cells with clock tree and hold repair
     - 31,912
     - 31,912 (unchanged)
   * - cluster, 8 slices and the top
     - 209,464
     - about 201,000 (estimate)
   * - distance from 206,000
     - +3,464
     - about -5,000

A lane costs about 1,050 placed cells in each slice: its comparator, a
32-bit crossbar column with its register, its share of the index delay line
and the wider window and compactor. Eight lanes leave the cluster nearest its
plan, so ``LANES`` stays at 8. Eight lanes also give the full 128-cycle pass.

The top's count includes 8,426 repair buffers and 4,741 hold buffers on its
first routed database, which later work on the spine's bus layers may reduce.
That would move the cluster further below 206,000 and only strengthen the
choice. The seven-lane figures for the routed levels are estimates from the
difference at placement, since only the placement was run with seven lanes.
