Slice clock tree and routing
============================

These four runs took the slice from placement to GDS and through sign-off's
layout and timing checks. Each decided one thing about the clock tree, the
port buffers or the power grid.

Run c1 let the tree builder make the memory tree from the clock port, with a
hold margin on estimated wires at every stage. The memories led the mean
register arrival by only 27.9 ps at FF, and sign-off failed the electrical
check on eight ports without a buffer (``ld_sel``, ``ld_valid``, ``pt_we``,
``res_ready`` and four scan outputs).

Run c2 buffered every port, bounded the register tree's skew at 10 ps and
built the memory branch by hand: a trunk from the port, a hub, one BUFx16f for
each facing pair of banks and one BUFx12f for each vector macro. The branch
cannot reach the memories before about 100 ps at FF, so a delay buffer at the
register tree's root holds the registers back instead, and the lead grew to
37.2 ps. Sign-off then failed the static drop at 1.067% of VDD, next to the
memory clock drivers in the short rows between the banks.

Run c3 buffered only the inputs that reach logic, moved the memory drivers 4
um off the short rows and kept the hold margin for the extracted wires only.
It passed every layout and timing check, with the drop at 0.990% against the
1% limit. The hot spots are the bank channels, at 5 to 7 mV.

Run c4 halved the M5 strap pitch to 2.7 um. M3 rose to 57% of its tracks in
global routing, with six gcell edges over the adjusted capacity and tracks
still free, and detailed routing left no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - c1
     - c2
     - c3
     - c4
   * - memory lead over the mean register arrival, FF (ps)
     - 27.9
     - 37.2
     - 39.1
     - 44.5
   * - worst hold into the memories, FF (ps)
     - not reported
     - not reported
     - +21.7
     - +22.0
   * - hold cells
     - 3,575
     - 3,155
     - 3,311
     - 3,058
   * - setup slack, SS (ps)
     - +60.9
     - +44.4
     - +45.2
     - +59.8
   * - hold slack, FF (ps)
     - +11.7
     - +12.1
     - +12.1
     - +12.0
   * - static drop, VDD
     - not reached
     - 1.067%
     - 0.990%
     - 0.427%
   * - sign-off layout and timing
     - fail (port buffers)
     - fail (drop)
     - pass
     - pass

From sign-off's report of c4::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=54.723 setup_slack_ns=0.059832 hold_slack_ns=0.012025

Most hold cells are on scan links between flops on different clock leaves
(1,747 in c3), then on input ports (895) and into the memories (375). Ordering
each chain by clock gate, or stitching after the clock tree, should remove
most of the first group; it has not been tried. The hold cell count moves by
about 500 between runs that differ only slightly. The power and the drop rest
on the typical-only memory views and the stated memory powers, so they are
estimates. DRC and LVS passed in c3's whole run and were not repeated for c4.
