B's slice within 48% and B's top at release 1.1
===============================================

Release 1.0's slice of stepping B (run B-s1) filled 49.1% of A's frozen core
at placement, over its 48% bound, and B's top (B-t3) carried 4,031 hold
cells against A's 2,287. Release 1.1 changes B's RTL patch so that code 0 of
a list travels as both bounds of each IN-list entry and is matched by the
lane's range compare (*Fluting-SVR specification*, Stepping B, Area). The
slice then stores and compares only codes 1 to 3. B's bench passed unchanged
at both levels (``signoff run ... --only lock,design,bench``, 16 of 16 items
at the top, 15 of 15 at the slice). A's RTL and scripts did not change in a
way that reaches A's layouts: after every change to the flow, ``make
final-top`` gave A's synthesized and final netlists, DEF and GDS of both
levels equal byte for byte to those of a clean clone of release 1.0's commit.

Runs B-s2 (slice) and B-t5 (top) are the layouts of release 1.1. B-t4 is the
top before the setup ECO stage (below), B-v1 to B-v5 the design trials at
placement, and B-t3x a trial of the reg_clk balance on release 1.0's top.

Area by part
------------

``tools/b_area_parts.sh`` synthesizes A, release 1.0's B and release 1.1's B
as the flow does and once more with the lanes and the sequencer kept as
modules. Areas are the cells' outlines (um2)::

  part                                           a     earlier           b   earlier-a         b-a
  code words, flops and clock gates            0.0        76.7        57.6       +76.7       +57.6
  IN-list and list bits                        0.0         4.7         4.7        +4.7        +4.7
  sequencer, other logic                     265.1       278.0       275.3       +12.9       +10.2
  lanes (8), compares                         72.6       236.7       195.5      +164.1      +123.0
  rest of the slice                         1865.5      1876.8      1874.3       +11.2        +8.7
  total, modules kept                       2203.2      2472.8      2407.3      +269.6      +204.1
  total, flat as the flow builds it         2184.5      2407.5      2353.3      +222.9      +168.8
  code-word flops                                0         256         192        +256        +192

At placement (the flow's report of the detailed placement, um2):

.. list-table::
   :header-rows: 1

   * - kind
     - A (c5)
     - B-s1
     - B-s2
   * - scan flops
     - 1,488.1 (4,082)
     - 1,588.0 (4,356)
     - 1,564.7 (4,292)
   * - clock gates
     - 81.9
     - 86.1
     - 85.6
   * - buffers
     - 79.8
     - 92.0
     - 83.6
   * - inverters
     - 169.2
     - 202.0
     - 194.6
   * - ties
     - 7.1
     - 7.1
     - 7.1
   * - logic
     - 884.0
     - 1,009.8
     - 975.1
   * - standard cells without taps
     - 2,710.1
     - 2,984.9
     - 2,910.5
   * - utilization at placement
     - 44.6%
     - 49.1%
     - 47.9%

The size check (``make check-size-b``) on B-s2::

  PASS  slice utilization: 47.9% (2,910.5 um2 of cells over 6,078.5 um2 of core outside the macros), -0.1 points from the bound (bound: at most 48.0% at placement)
  PASS  slice SLVT share: 7.8% (1,745 of 22,339 cells) (bound: at most 25%)
  PASS  cluster cells: 209,271 (8 x 22,339 + 30,559), -12,729 (-5.7%) from the target (bound: at most 222,000)
  PASS  check_size: 11 passed, 0 open, 0 failed

The margin under the bound is 7.2 um2. The flow rebuilds the same slice byte
for byte, but a later change to B's slice logic has to be weighed against it.
The row ``own-size-b:slice_utilization`` left the pending list, which is now
empty.

Design trials
-------------

Each trial changed only B's slice sources (the top's distributor was not
patched to match) and ran the committed flow to the detailed placement. The
patches stood in the repository at commit 351f0ff and were then removed, as
the hand-off sheet leaves comparison studies out of the deliverable.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - cells
     - area (um2)
     - utilization
   * - B-s2
     - code 0 as both bounds, codes 1 to 3 compared (taken)
     - -39.4
     - 19,984
     - 2,910.5
     - 47.9%
   * - B-v1
     - codes 0 and 1 as the bounds, their equality beside the range compare
     - -60.4
     - 20,203
     - 2,924.8
     - 48.1%
   * - B-v2
     - B-v1 with the range compare written bit by bit
     - +37.4
     - 20,779
     - 2,948.9
     - 48.5%
   * - B-v3
     - code 1 in the high bound and a pass register for it
     - +7.6
     - 20,064
     - 2,913.7
     - 47.9%
   * - B-v4
     - B-s2 with the list bit held in the entry's signed bit
     - +45.8
     - 20,158
     - 2,927.1
     - 48.2%
   * - B-v5
     - B-s2 with the codes compared against the compare key
     - +15.8
     - 19,861
     - 2,920.0
     - 48.0%

In B-v1 synthesis did not share the two equalities with the range compare's
bit compares. Kept as modules, its lanes took 217.7 um2 against 195.5 um2
for B-s2's three XNOR compares, and the range compare, which fed both, was
built as a ripple chain that missed setup at placement by 60 ps. B-v4 and
B-v5 save flops or gates on paper and lose them again in synthesis, which
trades spare time for area: the spread of about 15 um2 between them is the
noise of that trade, about twice B-s2's margin.

Setup at placement is judged before the clock tree and its repair. A's c5
reads -74.8 ps there. B-s2's worst path at placement is the range compare
from ``u_sequencer.high_key_q`` into ``g_lane[1].u_lane.pass_q``; the clock
tree stage's repair mends it, and the finished slice has +57.9 ps on stage C
at SS in the flow's report.

Regions and routing
-------------------

Fill of the regions between the macros (``scripts/region_fill.tcl`` on each
final database, cell area with clock and hold cells over the region's area):

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - c5 (A)
     - B-s1
     - B-s2
   * - gap between the bank pairs (lanes, crossbar)
     - 917.6
     - 45.3%
     - 48.4%
     - 47.5%
   * - channel of the west pair
     - 913.0
     - 28.3%
     - 39.6%
     - 37.2%
   * - channel of the east pair (table, bound registers)
     - 908.5
     - 45.1%
     - 50.8%
     - 47.5%
   * - between the vector macros (issue, compactor)
     - 1,537.2
     - 59.5%
     - 57.9%
     - 57.9%

The route stage routes globally twice, before and after the repair on the
global routes. The first ended with 3 tracks over on 3 gcell edges in c5 and
B-s1 and 2 on 2 in B-s2. The second ended with 3 on 3 in c5, 2 on 2 in B-s1
and 27 on 26 in B-s2, where every such edge still had free tracks
(GRT-9010), most of them on M3 (24 edges). Detailed routing of B-s2 left no
marker (``Number of violations = 0``), as in B-s1.

Sign-off of the slice
---------------------

``signoff run signoff/slice.toml -D stepping=b --record`` on B-s2:
SIGNOFF PASS, 29 passed, the frozen check included (excerpt in
``runs/signoff-slice-b.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - B-s1
     - B-s2
   * - setup slack at SS
     - +26.6 ps
     - +53.1 ps
   * - hold slack at FF
     - +12.2 ps
     - +12.1 ps
   * - power
     - 56.0 mW
     - 56.0 mW
   * - cell area, final
     - 3,190.4 um2
     - 3,117.0 um2
   * - placed cells, final
     - 22,880
     - 22,339
   * - SLVT share, final
     - 6.7%
     - 7.8%

B's top
-------

Built on B-s2's views with the committed flow, B's top (B-t4) ended at
-0.5 ps at SS in the flow's report, on ``res_ready`` into
``u_merge.second_valid_q``, and the project's flat timing missed setup by
7.5 ps there::

  FAIL  flat setup func SS: WNS -7.5 ps, TNS -17.5 ps, worst from res_ready to u_merge.second_valid_q$_SDFF_PP0_ (bound: WNS >= 0)

Flat timing counts the port budgets from the mean clock arrival of every
register, the slices' included, which lay 6.9 ps later at SS than the top's
own mean (424.5 against 417.6 ps). The flat check also named the wrong path
(``rst_n``, the first path of its report) and was mended to name the path
with the least slack. A scripted ECO stage on the routed database
(``flow/top/eco.tcl``) now mends paths under 15 ps at SS on extracted wires,
hold kept at its margin. In B it resized six cells and took the top to
+12.7 ps (B-t5); flat setup at SS then passes with +5.7 ps. A's top stands at
16.7 ps in that stage, which leaves it unchanged. Margins of 10 and 13 ps gave
+8.3 and +10.6 ps in the flow's final report.

Hold cells
----------

B-t3 carried 4,031 hold cells and B-t5 carries 2,320 (A: 2,287). The flow
balances the two trees by delay buffers ahead of the reg_clk root and splits
what is left evenly between SS and FF:

.. list-table::
   :header-rows: 1

   * - run
     - reg_clk ahead before balancing (SS / FF)
     - delay buffers
     - reg_clk ahead after (SS / FF)
     - hold cells
   * - tJ (A)
     - 208.2 / 127.9 ps
     - 14
     - +5.5 / +4.5 ps
     - 2,287
   * - B-t3
     - 227.9 / 165.7 ps
     - 17
     - -13.2 / +18.3 ps
     - 4,031
   * - B-t5
     - 159.0 / 97.9 ps
     - 11
     - 0.0 / +1.1 ps
     - 2,320

The delay buffers gain about 1.6 times as much at SS as at FF. In A and in
B-t5 the gap before balancing had the same ratio, so the buffers closed it at
both corners. In B-t3 it had 1.38, so the even split left reg_clk 18.3 ps
early at FF, and every path from the committed program to the active one
took more hold cells. In B-t5 the active program's registers take 909 hold
cells (``u_program.active_code_q`` 249, ``active_low_q`` 245,
``active_high_q`` 245, ``active_cost_q`` 130, ``active_control_q`` 40), about
one for each of their 944 bits, as in A. What remains there comes from the
two clock ports: their trees share no path, so the 5% derates act on the
whole insertion delay of both.

Trial B-t3x added balance buffers to B-t3's tree while reg_clk stayed more
than 8 ps early at FF and the latest reg_clk to clk path kept 40 ps at SS.
One buffer moved reg_clk 8.5 ps later at FF and 13.6 ps later at SS, the
crossing path fell from 41.2 to 26.7 ps at the clock tree stage, and the
loop stopped. The finished top had 3,958 hold cells (73 fewer) and +1.4 ps of
setup at SS in the flow's report, against B-t3's +5.5 ps. Buffers of one
kind cannot move the two corners apart, so the trial was not taken into the
flow. No change to the clock trees or to the crossing's structure was made:
release 1.1's top has its trees balanced at both corners and A's count of
hold cells, but the balance was not made robust against a gap whose corner
ratio differs from the buffers' own, and that stays open.

Sign-off of the top
-------------------

``signoff run signoff/top.toml -D stepping=b --record`` on B-t5:
SIGNOFF PASS, 30 passed, the frozen check included (excerpt in
``runs/signoff-top-b.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - B-t3 (release 1.0)
     - B-t5 (release 1.1)
   * - hold cells
     - 4,031
     - 2,320
   * - hold slack at FF
     - +4.9 ps
     - +4.8 ps
   * - setup slack at SS
     - +16.7 ps
     - +14.1 ps, ``res_ready`` into ``u_merge``
   * - power, cluster (estimate)
     - 464.7 mW
     - 465.2 mW
   * - static drop, top (VDD / VSS)
     - 1.55% / 1.41%
     - 1.55% / 1.41%
   * - static drop, top and slice together (worst rail)
     - 1.84%
     - 1.92% (slice-b 0.37% on VDD)
   * - placed cells, top / cluster
     - 32,091 / 215,131
     - 30,559 / 209,271

The project's flat timing of B on B-s2 and B-t5 passes in both modes. With
sign-off's parasitics of the slice and the finish stage's of the top (``make
check-flat-timing-b`` before top-b's sign-off run) it gave +5.7 ps setup at
SS and +5.3 ps hold at FF in functional mode. With sign-off's parasitics at
both levels (``make own-checks-b`` after that run, all five checks passing)
it gives +8.1 ps and +4.8 ps in functional mode and +5,304.5 ps and +4.8 ps
in shift mode.
