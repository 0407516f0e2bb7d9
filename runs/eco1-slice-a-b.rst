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
later. The workload's power moved by less than 0.1%.

Reference register of B's input budget
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off counts a slice input's budget from the clock of one register, the
one whose arrival (midway between early and late) lies nearest the mean
over all 4,292 registers at that corner, and the path starts at that
register's late arrival. At SS the pick is a near tie between the two
registers below. Their midway arrivals are 9 fs apart in both layouts, but
``spare_row_q[3]`` has 4.5 ps more spread between early and late, so its
late arrival is 2.27 ps after the lane register's in both layouts. The ECO
did not delay the window register against the other one. It moved the
mean, and the pick went to the other side of the tie. The lines of the two
runs (``timing/func/SS/sta.tsv`` and ``setup.rpt``)::

    slice-b        nearest  clk,u_loader.g_port[2].lane_q[0]$_DFF_P_/CLK
                   0.5500    0.7860 ^ input external delay
                                     0.0531   slack (MET)
    slice-b-eco1   nearest  clk,u_issue.spare_row_q[3]$_DFFE_PP_/CLK
                   0.5500    0.7885 ^ input external delay
                                     0.0508   slack (MET)

.. list-table:: Clock arrival at SS with sign-off's parasitics (ps)
   :header-rows: 1

   * - register
     - slice-b: early / late
     - slice-b: midway, from mean
     - slice-b-eco1: early / late
     - slice-b-eco1: midway, from mean
   * - mean of 4,292 registers (``clock_latency_ns``)
     - 
     - 220.240
     - 
     - 220.491
   * - ``u_loader.g_port[2].lane_q[0]``
     - 204.45 / 236.02
     - 220.236, -3.7 fs
     - 204.69 / 236.28
     - 220.482, -9.2 fs
   * - ``u_issue.spare_row_q[3]``
     - 202.20 / 238.29
     - 220.246, +5.4 fs
     - 202.43 / 238.55
     - 220.491, -0.1 fs

The clock tree itself is unchanged. All 1,076 clock nets of the two DEF
files have the same connections and wires, no new cell is on one, and
sign-off counts the same 4,292 registers. What changed is the wiring next
to it. ``eco1_slot14`` was placed in the fill beside the root buffer
``clkbuf_0_clk``, and its input net ``eco1_net_run14`` runs 7.8 um on M6 at
y = 22.272 um, two tracks above the root wire from ``register_delay_03183``
(net ``register_delay_03175``, M6 at y = 22.144 um). That is as close as the
clock's non-default spacing allows. The extraction gives the root net
0.313 fF of coupling to the new net and takes 0.18 fF off its ground
capacitance and 0.03 fF off its coupling to ``_16810_``, which the new wire
now shields. The root net's wire capacitance goes from 6.089 to 6.191 fF,
and every register's clock comes about 0.25 ps later at SS.

.. list-table:: Late clock path to ``u_issue.spare_row_q[3]`` at SS
   :header-rows: 1

   * - stage
     - load (fF), slice-b
     - load (fF), slice-b-eco1
     - delay (ps), slice-b
     - delay (ps), slice-b-eco1
   * - ``clk`` (in)
     - 2.33
     - 2.33
     - 4.15
     - 4.15
   * - ``register_delay_03183``
     - 7.29
     - 7.39
     - 22.44
     - 22.50
   * - ``clkbuf_0_clk``
     - 10.56
     - 10.58
     - 27.31
     - 27.49
   * - ``clkbuf_1_0__f_clk``
     - 13.76
     - 13.76
     - 28.25
     - 28.26
   * - ``clkbuf_leaf_0_clk``
     - 32.77
     - 32.77
     - 31.00
     - 31.00
   * - ``clkbuf_2_1__f_clk``
     - 21.46
     - 21.46
     - 44.56
     - 44.56
   * - ``clkbuf_leaf_30_clk``
     - 18.04
     - 18.04
     - 33.13
     - 33.13
   * - ``clockgate$_74``
     - 0.69
     - 0.69
     - 21.07
     - 21.07
   * - ``clkbuf_0__05421_`` and wire
     - 4.42
     - 4.42
     - 26.38
     - 26.38
   * - arrival
     - 
     - 
     - 238.29
     - 238.55

The lane register's path shares the first five stages, and its other four
(``u_loader.g_port[2].u_gate.u_icg`` and the three buffers of ``_05321_``)
are equal in both layouts to 0.01 ps. Of the nets on both paths, only the
root net and ``clknet_0_clk`` (+0.012 fF, from new ECO nets) changed in the
extraction.

A shift common to every register would not change the pick. The local
shifts did. New ECO nets and the read selects that the ECO rerouted run
beside about a dozen gated clock nets of the window, the drain and the
sequencer. For example, the read select of slot 14 (``_18532_``) now has
1.20 fF of coupling to the sequencer's ``clknet_0__05639_``. This makes 76
registers 0.02 to 1.94 ps later than the common shift and 6 up to 0.04 ps
earlier, so the mean moves 5.5 fs more than the two candidates do. Before
the ECO the mean lay 0.9 fs on the lane register's side of their midpoint.

We checked the split by forcing the reference pin in the same sessions:

.. list-table:: Setup at SS, whole slice, with a fixed reference pin
   :header-rows: 1

   * - reference pin
     - slice-b
     - slice-b-eco1
   * - ``u_loader.g_port[2].lane_q[0]``
     - +53.07 ps
     - +53.05 ps
   * - ``u_issue.spare_row_q[3]``
     - +50.80 ps
     - +50.78 ps

The change of reference costs 2.27 ps and the ECO's wiring 0.02 ps. The
same tie can move B's input budgets by about 2 ps after any change that
loads a clock net anywhere in the slice, even when no timing path changes.
At SS the pick also sets the input hold paths, so sign-off's hold at SS
went from +27.3 to +25.0 ps in both modes (+27.28 ps in slice-b-eco1 with
the lane register). The whole-slice hold is taken at FF, where the pick is
``u_crossbar.compare_row_q[65]`` in both runs. The pick at TT moved from
``u_issue.word_high_q[102]`` to ``u_sequencer.report_q``, and TT's figures
moved by less than 0.02 ps.

We ran OpenROAD 26Q2 on each sign-off run's own layout copy, SS parasitics
and Liberty list, with the functional SDC of the release, once as sign-off
reads it and once with ``at_mean_arrival`` replaced by a fixed reference pin
in a copy. ``report_checks -format full_clock_expanded`` from each
register's clock pin gave the stages, and ``report_net`` the wire
capacitance. A short script compared the clock nets of the two DEF files
and the coupling in the two SPEF files. None of these scripts is in the
repository. We did not run sessions at TT or FF (those picks are read from
sign-off's output), did not run sign-off again, and did not trace why the
ECO stage's own extraction gives +52.5 ps in both columns.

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

Sign-off of the changed tops is in the release run's record.
