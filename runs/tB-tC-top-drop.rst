Top static drop
===============

Run tB is the top as built by the committed flow: three M9 straps of 1.6 um
under each bump column (M9 may be at most 2 um wide), M8 straps every
12.5 um, the slice views written from the slice's extracted wires, and the
feed points at the bumps from ``signoff/top-a.power.toml``. Its whole sign-off
passed 28 checks, among them slack (setup +28.1 ps at SS, hold +3.6 ps at
FF), clocks, electrical, routing, DRC, LVS, crossings, gate simulation and
mutants, and the level check on the slice's passing run. Two failed::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.4091 % (at most 2), 16.9 mV at u_slice2 (286.956, 287.589)
        fail drop/VSS: 2.6077 % (at most 2), 18.3 mV at u_slice1 (174.636, 287.013)
  ERROR record       0 of 1 items passed

The three straps took the drop from 3.6% (run t7) to 2.4% and 2.6%. The worst
points now lie inside the north slices, halfway up, where the slices' M6
supply pins are reached only from the M7 straps that cross them.

Run tC, a trial in a folder of its own, halved the M7 strap pitch to 5.4 um.
It routed with no marker and setup +22.9 ps at SS in the flow's own report,
and its power and drop run gave 2.32% on VDD and 2.16% on VSS. That is still
over the limit, so the committed flow keeps tB's grid, and the drop stays
open. The next steps are M7 straps placed right over the slices' M6 supply
pins, or more feed points than one bump column per net every 50 um allows;
neither was tried.

.. list-table::
   :header-rows: 1

   * - figure
     - t7
     - tB
     - tC
   * - M9 straps per bump column
     - 1
     - 3
     - 3
   * - M8 strap pitch (um)
     - 25
     - 12.5
     - 12.5
   * - M7 strap pitch (um)
     - 10.8
     - 10.8
     - 5.4
   * - drop on VDD
     - 3.62%
     - 2.41%
     - 2.32%
   * - drop on VSS
     - 3.89%
     - 2.61%
     - 2.16%

The power behind these figures, 463 mW, rests on the macros' typical views
and the stated macro powers, so the drops are estimates too. The top has no
recorded row in ``runs/signoff.csv`` yet; the first run with ``--record`` is
meant to follow once the drop is met.
