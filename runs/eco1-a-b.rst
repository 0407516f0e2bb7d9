ECO 1 on the released tops
==========================

ECO 1 adds the load error count and the revision field (*Fluting-SVR
interface*, ECO 1) to the final layouts of release 1.2's tops, run tJ for A
and run B-t5 for B. ``make final-top-eco1-a`` and ``final-top-eco1-b`` run
``flow/top/eco1.tcl`` on each: it adds the hand-written netlist change
(``eco/eco1-netlist.v``, 219 cells with 26 flops) and a scan input buffer,
places each cell in the fill sites nearest to the pins it connects, joins
the flops to ungated ``clk`` leaves nearby, stitches them as one segment into
chain 17, routes the changed nets incrementally and repairs timing with every
start cell and net held by dont_touch and every start cell locked. The
figures below are from those runs with the scripts of commit 693dc7e and from sign-off
(``signoff run signoff/top-eco1.toml --record``) of the same
layouts.

The first layout on A (before the netlist was reworked) missed setup by
933 ps at SS: the row count's zero test, a ripple of 8 ORs for the beats
left and a 15-stage carry for the count ran in series from the west stage's
row flops. The netlist now takes the beats left for a first beat straight
from the row count being nonzero, computes the held value's ORs and the
count's carry from the flops, and only the last gates wait for the beat.
The next try added 390 cells, 78 of them hold buffers behind the OR gates
in front of each read data flop: the count's path starts on the early
``clk`` tree and reaches a flop behind a clock gate. The OR gates now sit
between the read mux and the hold cells that the flop already had, which
the count's path then shares, and the repair could use the kit's hold
cells, which the top's flow keeps from other repairs. Scan links between
flops on different leaves took the rest, so the segment is stitched by
leaf.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - A: tJ
     - A: ECO 1
     - B: B-t5
     - B: ECO 1
   * - setup at SS (sign-off)
     - +18.4 ps
     - +18.4 ps
     - +14.1 ps
     - +13.9 ps
   * - hold at FF (sign-off)
     - +5.1 ps
     - +5.1 ps
     - +4.8 ps
     - +4.8 ps
   * - power (sign-off estimate)
     - 462.7 mW
     - 463.1 mW
     - 465.2 mW
     - 465.6 mW
   * - wire length (sign-off)
     - 620,056 um
     - 626,599 um
     - 633,702 um
     - 640,186 um
   * - router markers, DRC deck
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - flat timing: setup at SS / hold at FF
     - +9.8 / +5.1 ps
     - +7.6 / +5.3 ps
     - +8.1 / +4.8 ps
     - +8.0 / +4.8 ps
   * - cells added (fill aside), moved, removed, resized
     -
     - 339, 0, 0, 0
     -
     - 282, 0, 0, 0
   * - fill cells removed / laid again at the edges of new cells
     -
     - 1,505 / 165
     -
     - 1,324 / 146
   * - nets rerouted (frozen check)
     -
     - 1,141
     -
     - 889

Of A's 339 cells, 227 come from the netlist and the scan buffer and 112 from
repair (hold cells and buffers on long nets). The flat timing is that of
``make own-checks-eco1-a`` and ``-b`` on the ECO stage's extraction.

Paths that the change makes
---------------------------

Worst slack at the new endpoints and at the read data flops, from the ECO
stage's reports (``reports/eco1_paths_*.rpt``)::

  A, setup SS, clk:      u_load_errors.count_q[3]/D            +11.1 ps
  A, setup SS, reg_clk:  u_regs.rdata_q[3]/D                   +18.7 ps
  A, hold FF, clk:       u_load_errors.count_q[0]/SI           +22.4 ps
  A, hold FF, reg_clk:   u_regs.rdata_q[16]/D                  +35.0 ps
  B, setup SS, clk:      u_load_errors.left_q[7]/D             +79.3 ps
  B, setup SS, reg_clk:  u_regs.rdata_q[3]/D                   +24.1 ps
  B, hold FF, clk:       u_load_errors.count_q[10]/SI          +18.2 ps
  B, hold FF, reg_clk:   u_regs.rdata_q[15]/D                  +24.1 ps

Clock leaves
------------

``scripts/eco1_leaves.tcl`` gives the worst slack of the existing sinks'
D and SI pins on each leaf that the change joined, on the start layout and
on the ECO's (hold at FF / setup at SS, ps)::

  A  clknet_leaf_46_clk  35 sinks  15.4 / 176.9  ->  15.5 / 182.4
  A  clknet_leaf_45_clk  34 sinks  15.2 / 181.3  ->  15.5 / 186.1
  A  clknet_leaf_41_clk  35 sinks  15.5 / 177.0  ->  14.9 / 179.2
  B  clknet_leaf_52_clk  16 sinks  16.1 / 248.0  ->  12.7 / 255.6
  B  clknet_leaf_59_clk  14 sinks  15.3 / 247.3  ->  11.2 / 255.3
  B  clknet_leaf_61_clk  10 sinks  16.1 / 253.2  ->  15.7 / 266.1
  B  clknet_leaf_64_clk  13 sinks  15.1 / 264.6  ->  12.6 / 267.9
  B  clknet_leaf_72_clk  11 sinks  16.5 / 198.6  ->  15.2 / 203.6
  B  clknet_leaf_84_clk  10 sinks  16.2 / 261.8  ->  13.2 / 265.7
  B  clknet_leaf_71_clk  12 sinks  16.7 / 100.1  ->  16.6 / 103.6

Missed: the leaf rule measured a leaf by the D and SI pins of its own
flops, but a new load delays every endpoint that the leaf clocks. On A,
``clknet_leaf_3_clk`` also clocks ``u_slice1``, ``clknet_leaf_14``, ``15``
and ``19`` clock only clock gates and tree buffers, and ``clknet_leaf_41``
drives a tree buffer beside its flops. On B, ``clknet_leaf_13_clk`` clocks
clock gates, and ``clknet_leaf_71`` drives a tree buffer. These leaves
passed the rule without a measurement of those endpoints. The count flops
``count_q[0]`` to ``[3]`` sit on ``clknet_leaf_3_clk``, which arrives early
with the slice's clock, and hold A's worst new setup path.

``scripts/eco1_leaves.tcl`` now also gives the worst hold at FF of every
endpoint that a leaf's existing sinks clock: its own flops, the flops below
clock gates and tree buffers, and the data inputs of slices and clock gates.
On the leaves with other sinks than flops, before and after the change
(ps)::

  A  clknet_leaf_41_clk  34 flops, a tree buffer     5.3  ->   7.1
  A  clknet_leaf_3_clk   u_slice1                   21.2  ->  22.9
  A  clknet_leaf_15_clk  clock gates, tree buffers   7.4  ->   7.1
  A  clknet_leaf_14_clk  clock gates, a tree buffer 10.5  ->   9.0
  A  clknet_leaf_19_clk  clock gates                 9.7  ->   9.0
  B  clknet_leaf_71_clk  11 flops, a tree buffer     7.8  ->   7.9
  B  clknet_leaf_13_clk  clock gates                15.0  ->  13.3

So five leaves (four on A, one on B) held endpoints with less than the
plan's 15 ps before the change. The change moved those endpoints by -1.5 to
+1.8 ps, and none is under 7.1 ps after it. The other leaves clock only
flops, and their figures equal those of the table above. Sign-off's hold
at FF is the released tops' (+5.1 ps on A, +4.8 ps on B).

Two changes of the rule were tried on A and not kept. Leaving out every
leaf that clocks anything but flops, and every leaf of fewer than eight
sinks, moves the count flops to flop-only leaves 43 to 67 um from their
drivers. Without the bound of eight sinks, a first version put a flop on
``clknet_leaf_60_clk``, whose one sink is a reset flop behind two delay
buffers, and that flop's hold at FF fell from 18.0 to 0.0 ps in the ECO
stage. With the bound, the layout (301 cells added, setup at SS +16.6 ps in
the ECO stage) failed sign-off's clock check with a slew of 61.0 ps at TT on
``count_q[10]``'s clock pin, against 60 ps, on 4 of 6,361 clock pins
(``signoff run signoff/top-eco1.toml --record``), and its setup at SS and
hold at FF were +17.2 ps and +4.3 ps against the kept layout's +18.4 ps and
+5.1 ps. A second trial measured
every endpoint in the ECO stage and put the count flops on leaves 34 to 58
um away, where
the clock slew at TT reached 63.5 ps (``scripts/eco1_clock_slew.tcl`` on the
ECO stage's extraction, which gives 56.8 ps on A's kept layout and 38.0 ps
on B's). No leaf near the count flops keeps 15 ps at every endpoint, and
the farther ones break the slew limit, so the change stays as it was, and
its five leaves stand as a deviation from the plan's rule (*Fluting-SVR
design review*, ER-2).

Picture
-------

``make pictures-eco1`` draws each changed top with the added cells in red
(``doc/images/top-eco1-a.png``, ``top-eco1-b.png``).

.. image:: ../doc/images/top-eco1-a.png
   :width: 45%

.. image:: ../doc/images/top-eco1-b.png
   :width: 45%

In A (left) the beat check and count lie along the upper edge of the spine,
between the west stage's row flops and the read data flops, and the word
decoders with their hold cells lie at the top edge beside the AXI address
pins (``s_axil_araddr``). B's added cells (right) lie along the same stretch
of the spine. At this scale no added cell of B shows at the top edge.
