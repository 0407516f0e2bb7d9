Top clock trees and routing
===========================

These runs took the top level from placement to GDS on the slice's views.
WNS is setup at SS and hold is at FF on extracted wires; overflow counts
gcell edges over the real capacity (16 to 31 edges went over the adjusted
capacity in each, with tracks still free).

Run t1 was the first top on GDS. Sign-off found shift-mode hold on the two
reset inputs at -44.7 ps, because the repair had seen functional mode only,
and it found the mirrored south slices 150 um off in the GDS: the merge had
skipped a LEF named by a relative path without an error. Every repair since
covers both modes, and the merge passes absolute paths.

Run t2 planned the repair buffers on the slice buses again, which took the
load bus from 4,814 to about 2,960 buffers. Assigning the buses to M6 and M7
changed almost nothing (2,957), because the buffers answer the slew and load
limits of weak drivers on paths with over 400 ps of slack, not wire
resistance. Run t4 repaired hold only at the ends that miss the margin, which
took the hold cells from 5,054 to 2,232. Run t5 (not in the table) failed the
electrical check on four result pins (24.9 fF against 23.04 fF) and on
``res_ready`` without a port buffer, which t7 and t9 mended with a 35% load
margin on the slice nets and kept port buffers.

Run t7's whole sign-off passed slack (setup +43.9 ps, hold +4.6 ps), clocks
(skew 18.1 ps, port-register skew 7.5 ps, clock slew 27 ps), drc on 358 of
1,786 windows, routing and lvs, and failed the static drop::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.6184 % (at most 2), 25.3 mV at u_slice7 (399.276, 86.9)
        fail drop/VSS: 3.8896 % (at most 2), 27.2 mV at u_slice1 (174.636, 287.013)

The slices count at 55.09 mW each there, 456 mW in all. M9 is thin and may
be at most 2 um wide, so the mesh now has three 1.6 um straps under each bump
column and twice the M8 straps; its result is in the next record.

The project's flat timing check then failed on t9 by -8.8 ps of setup at SS:
the slices' registers were clocked 33 ps (FF) to 51 ps (SS) after the top's.
The slice's views had been written without its extracted wires, because the
timer sees an extraction only through a written and read SPEF, and their
clock-tree delay came out at 94 ps at FF against a register mean of 133.5 ps.
Run tA wrote the views after reading the SPEF and moved both clock-tree tables
to the registers' mean arrival. Flat timing then passed (setup +7.9 ps at SS,
hold +17.4 ps at SS and +5.1 ps at FF), with the slices' registers -2 to +9 ps
from the top's mean, at the price of the top's own setup margin, which fell
to +13.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - t1
     - t4
     - t9
     - tA
   * - top cells (taps and fill aside)
     - 31,912
     - 27,387
     - 29,266
     - 30,400
   * - setup, SS (ps)
     - +35.1
     - +33.6
     - +42.9
     - +13.0
   * - hold, FF (ps)
     - +7.6
     - +3.1
     - +4.9
     - +5.1
   * - flat setup, SS (ps)
     - not run
     - not run
     - -8.8
     - +7.9
