Slice outline at first placement
================================

Run s1 placed the first full slice RTL (eight lanes) on the planning outline
of 105.3 x 158.2 um. Setup met at SS with 75.7 ps to spare on ideal clocks,
but the standard cells filled only 36.0% of the core less the macros, against
the starting utilization of 44%. The RTL gives about 18,000 placed cells where
the plan assumed 24,000.

::

  core 16377.1 um2, macros 8730.1 um2, standard cells 2752.5 um2 without taps
  utilization 36.0% (standard cells over the core less the macros)

We kept the 1.5:1 shape and the macro arrangement and cut the die to
100.4 x 150.1 um (1,860 sites by 556 rows). The bank array and the vector
macros still fit with their channels, and the strip along the pin edge keeps
about 16 um for the port registers.

Run s2 placed the same netlist on the new outline and went on to global
routing, with a layer adjustment of 0.3 on M2 to M6.

.. list-table::
   :header-rows: 1

   * - figure
     - s1
     - s2
   * - die (um)
     - 105.3 x 158.2
     - 100.4 x 150.1
   * - utilization
     - 36.0%
     - 44.6%
   * - setup WNS at placement (ps)
     - +75.7
     - -28.9
   * - setup WNS at global route (ps)
     - not run
     - -23.8
   * - global route overflow
     - not run
     - 9 gcell edges, each one track over the adjusted capacity

The worst path in s2 runs from the sequencer's low-bound register through a
32-bit compare into lane 0's pass flop, 20 gates deep, because synthesis
built the comparator as a ripple chain while its own estimate still showed a
few picoseconds of slack. It is within the 5% allowed at placement and is
watched after the clock tree. The densest global-route cell, 104% of what
detailed routing can fill, lies in the pin strip under vector macro 0, and
0.2% of the die is above 100%. Clock tree, hold repair and detailed routing
were not run.
