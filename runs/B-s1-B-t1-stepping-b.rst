Stepping B
==========

Stepping B adds IN-list predicates (*Fluting-SVR specification*, Stepping B).
Its RTL and bench are the patches in ``eco/``, which ``make sources-b``
applies to a copy of A's sources in ``build/b/src``. ``make final-slice-b``
and ``make final-top-b`` build both levels from that copy with A's scripts,
unchanged, into ``build/b/slice`` and ``build/b/top``; the top of B is built
and timed on B's slice views. A's floorplan scripts give B the same outline,
pins and pin order, macro places and power grid, since they read the
floorplan from the committed settings and not from the netlist.

Run B-s1 is B's slice and run B-t1 B's top, both built by the commit that the
whole sign-off runs of both steppings name (``runs/table.rst``).

A unchanged
-----------

Building B changes nothing of A. After ``make final-top-b`` had built both
levels of B, ``make final-slice final-top`` ran no stage, and the SHA-256 of
A's synthesized netlists, final netlists, DEF and GDS of both levels were the
same as before B's targets ran (compared on run tF's A and on the build of
the whole sign-off run, each with the B build after it).

Frozen floorplan
----------------

``signoff/slice-b.toml`` and ``signoff/top-b.toml`` freeze B's outline, pins
and pin order against A's final DEF of the same level. In B-s1's whole run::

  PASS  frozen       3 of 3 items passed

Utilization
-----------

B's slice fills 49.1% of the frozen core at placement against the target of
48.0% (``make check-size-b``)::

  FAIL  slice utilization: 49.1% (2,984.9 um2 of cells over 6,078.5 um2 of core outside the macros), +1.1 points from the bound (bound: at most 48.0% at placement)

B adds 275 um2 of cells to A's 2,710 um2 at placement (+10.1%). Synthesis
gives 225 um2 of it: 80 um2 of flops (276 more, the eight 32-bit code words
and the IN-list bits of each table entry), 119 um2 of the OAI and AOI gates
that make the eight lanes' 1,024 bit compares and their AND and OR trees, and
the rest in select muxes and control. Scan flops add 20 um2 to the new flops,
and placement's repair 30 um2 more than in A. The plan's 8% allowed 217 um2,
and A's outline froze at 44.6% rather than 44.0%, which left 207.7 um2 under
48%. Closing the miss needs a smaller store for the code words, a design
change that was not taken; the miss stands in ``signoff/pending``
(``own-size-b:slice_utilization``), and the size check prints it as open.

Regions of the slice
--------------------

The specification's plan for B's area gives the fill of the slice's regions
between its macros on c4's database and B's estimate beside it
(*Fluting-SVR specification*, Stepping B, Area). ``scripts/region_fill.tcl``
measures them on the final databases of c5 and B-s1 (standard-cell area with
clock and hold cells, by cell centre, over the region's area); its region
areas are c4's to within 0.4 um2.

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - c4
     - c5 (A)
     - B estimate
     - B-s1
   * - gap between the bank pairs (lanes, crossbar)
     - 917.6
     - 47.6%
     - 45.3%
     - about 56.8%
     - 48.4%
   * - channel of the west pair
     - 913.0
     - 32.5%
     - 28.3%
     - about 53.9%
     - 39.6%
   * - channel of the east pair (table, bound registers)
     - 908.5
     - 48.4%
     - 45.1%
     - about 49.2%
     - 50.8%
   * - between the vector macros (issue, compactor)
     - 1,537.2
     - 61.8%
     - 59.5%
     - 61.8%
     - 57.9%

The placer spread B's compares over all three bank regions rather than into
the west channel and the gap alone, and the densest region stays between the
vector macros. Global routing of B's slice ended with 2 tracks of overflow on
2 gcell edges (A's c5: 3 on 3, c4: six edges), and detailed routing left no
marker.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - A slice (c5)
     - B slice (B-s1)
     - A top (tH)
     - B top (B-t1)
   * - placed cells
     - 19,798
     - 22,880
     - 27,614
     - 32,516
   * - hold cells
     - 525
     - 868
     - 2,186
     - 4,261
   * - utilization, final
     - 47.3%
     - 52.5%
     - 8.7%
     - 10.1%
   * - setup slack at SS, flow (ps)
     - +48.8
     - +28.9
     - +37.6
     - +2.4
   * - hold slack at FF, flow (ps)
     - +12.6
     - +12.6
     - +4.8
     - +4.1

B's top carries twice A's hold cells: 1,136 into port registers, 77 on scan
links, 50 ahead of output ports and 2,998 into other registers, most of them
the program's active registers that take the committed program from
``reg_clk`` registers. The flow balances the two trees' mean arrivals by
splitting the gap between SS and FF, and in B-t1 that left ``reg_clk``
13.2 ps late at SS and 18.3 ps early at FF (4.5 ps early at FF in A's tH).
Balancing at FF alone would make ``reg_clk`` later still at SS, where B's
worst setup path runs from ``reg_clk`` to ``clk`` (below). It was not tried.

B's worst setup path at the top runs from ``u_regs.committed_control_q[6]``
(``reg_clk``) to ``u_program.order_q[11]`` (``clk``): the order of the
enabled predicates, which B's commit computes as A's does over a larger
program. The sign-off figures of both levels are those of the whole runs of
stepping B (``runs/table.rst``, rows slice-b and top-b).

Flat timing of B
----------------

The project's flat timing check of B (``make check-flat-timing-b``, eight
slice netlists with their parasitics under the top) misses hold at FF in
both modes on three input ports::

  FAIL  flat hold func FF: WNS -6.9 ps, TNS -10.8 ps, worst from scan_in[19] to u_program.copy_targets_q[7]$_DFFE_PP_

The three ends are ``scan_in[19]`` to ``u_program.copy_targets_q[7]``
(-6.9 ps), ``scan_in[18]`` to ``u_program.order_count_q[0]`` (-2.2 ps) and
``res_ready`` to ``u_merge.first_last_q`` (-1.6 ps). The top's own final
report of B-t1 gives the first +4.1 ps. Input delays count from the register
nearest the mean clock arrival; flat timing takes that mean over the slices'
registers too and finds it 4.2 ps earlier (280.7 ps against 284.9 ps at FF),
and its capture clock at the chain's first flop, 336.2 ps, is at the late end
of B's top (the size check puts B's top flops at 295.2 to 332.1 ps at FF). The flow mends hold with a margin of 5 ps, which these ends use up.
A's flat timing passes (+4.6 ps). The cure would be a larger hold margin on
the paths from input ports in the top's repair, which costs setup on
``res_ready`` (B-t1's setup is +2.4 ps); it was not tried here. Runs tI,
tJ, B-t2 and B-t3 later did so (record "Input hold margin and B's area
trials"), and B's flat timing passes since B-t3.

