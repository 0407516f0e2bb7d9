ECO 1 on the released slices
============================

ECO 1's slice change (*Fluting-SVR specification*, ECO 1, Slice change)
makes the issue window count a read word's slots only up to the first empty
one. ``make final-slice-eco1-a`` and ``final-slice-eco1-b`` run
``flow/slice/eco1.tcl`` on the final databases of the released slices, run
c5 for A and run B-s2 for B. The stage finds the 16 vector read selects and
the window's loads of each (``flow/slice/eco1_hookup.tcl``), adds the
stepping's hand-written netlist (``eco/eco1-slice-a-netlist.v``,
``eco/eco1-slice-b-netlist.v``, 25 cells each), moves 21 window loads onto
its outputs, places each cell in the fill nearest to the pins that it
connects, routes the changed nets incrementally and repairs timing with
every start cell locked and every start cell and net held by dont_touch.
The repair found nothing to do in either stepping. The figures are from
those runs with the scripts of commit 5676216, and the timing views from
the abstract stage that follows.

The window takes slots 1, 3, 4 and 6 to 8 of A through an inverter that it
shares with the drain, and slots 2 to 7 of B, so those loads moved at the
inverse and the netlists give a ``NAND`` there. The first run on B stopped
in the placement check: a row that a vector macro cuts short shares its
height with cells beyond its end, and the fill search had counted the gaps
past the row's end as free. It now keeps to the row, which changed no cell
of the top's ECO stage.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - A: c5
     - A: ECO 1
     - B: B-s2
     - B: ECO 1
   * - setup at SS, whole slice (stage)
     - +48.8 ps
     - +48.8 ps
     - +52.5 ps
     - +52.5 ps
   * - hold at FF, whole slice (stage)
     - +12.6 ps
     - +12.6 ps
     - +12.2 ps
     - +12.2 ps
   * - setup at SS, worst window valid register
     - +328.5 ps
     - +283.4 ps
     - +401.4 ps
     - +271.7 ps
   * - hold at FF, worst window valid register
     - +21.6 ps
     - +21.7 ps
     - +18.4 ps
     - +18.4 ps
   * - setup at SS / hold at FF, worst drain valid register
     - +363.6 / +19.1 ps
     - +363.6 / +19.1 ps
     - +438.6 / +17.8 ps
     - +421.5 / +17.8 ps
   * - wire length (stage)
     - 231,907 um
     - 232,003 um
     - 251,238 um
     - 251,453 um
   * - cells added, fill aside
     - 
     - 25 (2.52 um2)
     - 
     - 25 (2.52 um2)
   * - fill removed / laid again
     - 
     - 94 / 13
     - 
     - 98 / 12
   * - cells moved, removed, resized
     - 
     - 0
     - 
     - 0
   * - router markers
     - 0
     - 0
     - 0
     - 0

The "before" columns are the stage's own extraction of the start database,
which for B reads 1.8 ps more setup than the finish stage of run B-s2
(50.7 ps), because that stage's views were written before extraction
dropped the router's patches. The worst window and drain figures are over
every path into the valid registers that the selects feed
(``reports/eco1_start_paths_*.rpt`` and ``eco1_final_paths_*.rpt``), so the
window's worst setup before the change comes from another input of those
registers. The new gates cost the window between 45 and 130 ps of its
margin at SS, which still leaves more than 270 ps.

::

    stage final of ECO 1 in the slice, extracted wires, propagated clocks     (A)
    ss: setup wns 48.8 ps, hold wns 28.6 ps
    ff: setup wns 158.8 ps, hold wns 12.6 ps
    wire 232002.9 um (start 231906.9 um), router markers 0, pins over a slew, load or fanout limit 0
    cells: 25 added, 13 fill added, 94 fill removed, 0 moved, 0 resized

Sign-off
--------

``signoff run signoff/slice-eco1.toml --record`` (and ``-D stepping=b``) on
these layouts gave SIGNOFF PASS on both changed slices, 29 checks each, the
frozen check among them (pins, pin order, outline, placement and clock tree
against the released final layout, with 25 cells added and none moved,
removed or resized). Their figures against those of the released slices'
runs:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slice-a
     - slice-a-eco1
     - slice-b
     - slice-b-eco1
   * - setup at SS
     - +55.1 ps
     - +55.1 ps
     - +53.1 ps
     - +50.8 ps
   * - hold at FF
     - +12.1 ps
     - +12.1 ps
     - +12.1 ps
     - +12.1 ps
   * - power (workload estimate)
     - 55.86 mW
     - 55.83 mW
     - 55.98 mW
     - 55.94 mW
   * - wire length
     - 231,560 um
     - 231,656 um
     - 250,865 um
     - 251,079 um
   * - standard cell area
     - 2,875.6 um2
     - 2,878.1 um2
     - 3,117.0 um2
     - 3,119.6 um2
   * - DRC, LVS, drop
     - pass
     - pass
     - pass
     - pass

B's worst setup path is the same in both runs, ``ld_valid`` to the clock
gate of load port 0, and does not pass through the new cells. Its input
delay counts from a register's clock arrival, which sign-off now takes at
``u_issue.spare_row_q[3]`` (238.5 ps) rather than at
``u_loader.g_port[2].lane_q[0]`` (236.0 ps), so the path starts 2.5 ps
later. The clock wires of the window's registers were not compared with the
start's. The workload's power moved by less than 0.1%.

Timing views and abstract
-------------------------

``make check-eco1-slice-views`` compares the changed slices' views with
the released ones. The LEF abstracts are equal byte for byte, and the
timing views have the same 742 pins and 3,308 tables. The largest change of
a value is 0.21 ps in A (``scan_in[4]`` setup at SS) and 3.2 ps in B
(``ld_data[434]`` setup at SS).
Five of B's tables at TT and FF came out on another grid and were counted,
not compared. A copy with one pin renamed fails the comparison
(``make check-eco1-slice-views-selftest``). The changed tops' ECO stage,
run again with the changed slices' views, gave the same DEF as with the
released views, byte for byte.

Pictures
--------

``make pictures`` draws A's released slice (100.4 x 150.1 um) from the
final layout of run c5, and ``make pictures-eco1`` draws the changed slices.

.. image:: ../doc/images/slice.png
   :width: 45%

The released slice holds the eight banks in facing pairs at the top, the
crossbar and lanes between the pairs, the two vector macros with the issue
unit and the compactor between them, and the port registers along the pin
edge at the bottom.

.. image:: ../doc/images/slice-eco1-a.png
   :width: 45%

.. image:: ../doc/images/slice-eco1-b.png
   :width: 45%

The 25 cells of each stepping (red) lie below the channel between the two
vector memories (the outlined blocks), next to the read selects and the
window's word register.

Not done here
-------------

Why the window register's clock arrives 2.5 ps later in B was not traced.
Sign-off of the changed tops is in the release run's record.
