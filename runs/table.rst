Runs
====

One row for each run of the flow that decided something. WNS, TNS and hold
are at SS with 5% OCV and 27 ps of setup uncertainty (8 ps for hold), with
ideal clocks before the clock tree. Cells are placed standard cells without
taps, fill and decap. Area is the standard-cell area without taps.
Utilization follows the specification's definition. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
     - record
   * - s1
     - slice
     - detailed placement
     - +75.7
     - 0
     - -8.2
     - -
     - -
     - 17,919
     - 2,752.5
     - 36.0%
     - Slice outline at first placement
   * - s2
     - slice
     - global route
     - -23.8
     - -23.8
     - -7.9
     - 9 edges
     - -
     - 18,090
     - 2,710.6
     - 44.6%
     - Slice outline at first placement
