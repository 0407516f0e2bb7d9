Fluting-SVR integration
=======================

Fluting-SVR goes into the chip as one hard block, ``svr_top``, with a die of
461.376 x 374.220 um. It holds the top-level logic along a central spine and
eight placed copies of the hardened slice ``svr_slice`` (100.44 x 150.12 um),
four in each row. The block runs on two clocks, two active-low resets and a
scan shift enable, and it is fed from the chip's bump array through an M8 and
M9 mesh of its own. Its ports and every rule that can be observed at them are
in *Fluting-SVR interface*. Here we give what the chip has to provide around
them and which views it receives.

Both steppings are signed off at both levels (the whole sign-off runs
slice-a, top-a, slice-b and top-b end in SIGNOFF PASS), B's outlines, pins
and pin order equal A's, and the project's own checks of both steppings pass,
flat timing across the hierarchy included (*Fluting-SVR changes*, Release
run of 1.3).

Placement and pins
------------------

The load stream enters at the west edge and the result stream leaves at the
east edge. The AXI4-Lite port is on the north edge, with its wires down the
centre channel. Clock, reset and scan pins are in the middle of the south
edge. The top routes its signals on M1 to M7, with M7 over the slices, and
its supply mesh on M8 and M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - insertion at SS, A (B)
     - insertion at FF, A (B)
   * - ``clk``
     - 0.889 ns (1.125 GHz)
     - 10 ns
     - 431.9 to 480.9 ps at 4,901 top flops (382.8 to 424.5 ps at 5,174)
     - 261.6 to 290.4 ps (230.1 to 260.5 ps)
   * - ``reg_clk``
     - 1.778 ns (562.5 MHz)
     - 10 ns
     - 453.4 to 469.4 ps at 1,434 top flops (404.6 to 416.6 ps at 1,978)
     - 274.2 to 284.1 ps (241.4 to 253.5 ps)

``reg_clk`` is divided from ``clk`` by the chip's clock generator. Its rising
edges fall on every second rising edge of ``clk``, and it is high for the
first ``clk`` period of its cycle. The constraints create both clocks at
their pins on one time origin, without source latency, and time every path
between them as a synchronous path of one ``clk`` period with no exception.
The generator must therefore deliver the two clocks with their rising edges
aligned at the pins.

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty, which is all
the jitter and pin skew that the block was closed with. The insertion delays
in the table are those of the project's size check (``make check-size``,
``make check-size-b``) on the final databases of runs tJ and B-t5, which the
whole sign-off runs of both steppings judged.
Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin, so the chip's registers on the other side of the ports
must be clocked at that mean arrival.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - pin path in functional mode
   * - ``rst_n``
     - ``clk``
     - 5 ``clk`` cycles
     - at most 889 ps to the first synchronizer flop, no hold check
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
     - at most 1,778 ps to the first synchronizer flop, no hold check

Both resets may be asserted asynchronously and independently. Each is
sampled by a two-flop synchronizer of its own domain for assertion and
release alike. The core reset then passes a registered reset tree of three
stages into the slices, so it acts at the sixth ``clk`` edge counted from the
first that samples the pin low, which is the first or the second edge after
the fall. ``ld_ready`` is low from the third such edge, before a reset of
minimum length can end, and after the reset it rises only once the program
has been copied into every slice. What each reset clears is listed in
*Fluting-SVR interface*, Resets. In shift mode the two reset pins are timed
like the other inputs of their clock.

Port budgets
------------

The top's constraints give the outside world the following share of each
cycle, as maximum input and output delays in functional mode. Minimum delays
are 0 on every port. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every
output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay
     - note
   * - ``ld_valid``, ``ld_data``, ``ld_last``, ``ld_rows``, ``ld_ready``
     - ``clk``
     - 400 ps of 889 ps
     -
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_ready``
     - ``clk``
     - 578 ps of 889 ps
     - ``res_ready`` may arrive late, since it reaches only a clock-gate
       enable and two valid flops
   * - ``s_axil_*``
     - ``reg_clk``
     - 890 ps of 1,778 ps
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 100 ps
     - the chip holds the scan pins still in functional mode
   * - every port in shift mode
     - ``reg_clk`` for ``reg_rst_n`` and ``s_axil_*``, else ``clk``
     - 4,000 ps of 10,000 ps
     - pins are driven and strobed at 40% of the shift cycle

The constraints refer each delay to the register clock pin nearest the mean
arrival at every corner (``at_mean_arrival``, from the sign-off command's SDC
helper). ``scan_en`` is held constant by case analysis in both modes, so its
own switching is not timed.

The minimum delays that the chip must keep are 0 ps. The layout flow repairs
the paths from the inputs to 10 ps more hold slack than the rest (5 ps for
``res_ready``, whose hold cells sit on its setup path), through a variable
that only its repair stages set (``input_hold_margin`` in the top's SDC).
Timed with the slices' views, the top takes the mean clock arrival over its
own registers; timed flat, the mean includes the slices' registers and lies
about 4 ps earlier at FF. The extra margin covers that, so the inputs meet
their budget in both views.

Inside the block, the top level keeps 550 ps of each ``clk`` cycle as the
slice's input and output delay and leaves the slice 312 ps after the 27 ps of
uncertainty. In shift mode the slice's budget is 4 ns, as at the top. The
slice also counts on a minimum input delay of 40 ps on its load, result-ready,
table and reset inputs in both modes, and the top keeps it by clocking the
registers that launch into the slices 20 ps after the slices' own registers
at FF (*Fluting-SVR specification*, Port budgets of the slice). These budgets
need nothing from the chip.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The slices carry M1 and
M2 rails and M5 and M6 straps, with their supply pins on M6 and nothing above.
The top adds an M8 and M9 mesh over the whole die and joins it to the slices'
M6 pins through M7 straps. The mesh has three 1.6 um M9 straps under each
bump column, 1.6 um M8 straps every 6.25 um, and M7 straps of 0.544 um in
VDD and VSS pairs, one pair straddling the middle of each slice and nine more
at the same pitch of 11.232 um, since the drop analysis draws a slice's
current at the middle of each of its M6 supply pins (runs tD and tE). B has
the same grid.

The chip must feed the block at points on M9 under its bump array, with one
bump column per net every 50 um and the ``VDD`` and ``VSS`` columns
alternating. Sign-off's drop analysis feeds each net at these points, which
``make power-sources-top`` takes from the M9 straps of the placed top, so the
chip's bumps must stand over those straps.

The static drop limit is 3% of the supply on each rail, split as 1% in the
slice and 2% at the top, because the two add. The drop is counted from the
feed points, and whatever the package and bumps lose comes on top of it.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - A
     - B
   * - slice, at its own power
     - 1%
     - 0.30% on ``VDD``, 0.26% on ``VSS`` (slice-a, 55.86 mW)
     - 0.29% on ``VDD``, 0.25% on ``VSS`` (slice-b, 55.98 mW)
   * - top, with the eight slices
     - 2%
     - 1.55% on ``VDD``, 1.41% on ``VSS`` (top-a, 462.9 mW)
     - 1.55% on ``VDD``, 1.41% on ``VSS`` (top-b, 464.9 mW)
   * - sum of the two, worst rail
     - 3%
     - 1.85% (``VDD``)
     - 1.84% (``VDD``)

The two levels' drops add, since the slice's analysis feeds its own M6 pins
as ideal supplies and the top's analysis draws each slice's current at the
middle of those pins. The sums above take each level's worst rail and are
within the 3% of the specification. The macros are budgeted at 1.5 mW for
each ``fakeram_256x64`` and 2.5 mW for each ``fakeram7_64x256``.

Scan
----

Every flop except those of the reset synchronizers is a mux-D scan flop
``SDFH``. Chains are stitched by location after the first global
placement and stitched again by clock-tree leaf once the trees are built, so
that few links join flops on different leaves. No chain mixes ``clk`` and
``reg_clk``, and a chain's length and order of slices stay as below.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
     - clock
     - scan flops (A)
   * - slice
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 4,082 in each slice
   * - top, chains 0 to 7
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - chains 0 to 7 of slices 0, 1, 2 and 3, in that order
   * - top, chains 8 to 15
     - 8
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``clk``
     - chains 0 to 7 of slices 4, 5, 6 and 7, in that order
   * - top, chains 16 to 21
     - 6
     - ``scan_in[21:16]``, ``scan_out[21:16]``
     - ``clk``
     - the top level's core flops
   * - top, chains 22 and 23
     - 2
     - ``scan_in[23:22]``, ``scan_out[23:22]``
     - ``reg_clk``
     - the top level's ``reg_clk`` flops

The top level holds 6,331 scan flops of its own in A and 7,148 in B, where
each slice holds 4,356. ``SDFH`` has only a QN
output, and each flop's QN drives the next flop's scan input, so every flop
inverts. A chain therefore returns its input inverted once for each flop and
once for each inverter in its links, and the test patterns must follow each
chain's parity. ``make check-scan-slice`` and ``make check-scan-top`` shift a
pattern through every chain of the final netlists and print each chain's
length and polarity. On the final databases of both steppings they passed on
every chain of both levels (``make check-scan-slice-b`` and
``make check-scan-top-b`` for B).

In shift mode ``scan_en`` is 1 and both clocks run at their shift period in
phase. The clock gates take ``scan_en`` as their test enable, so every gated
register shifts. There is no capture-at-speed mode. In functional mode
``scan_en`` must be 0. The project's flat timing check of the whole cluster
(eight slice netlists with their own parasitics under the top) gave in the
release run of commit 338f564, in A, +9.8 ps of setup slack at SS and +5.1
ps of hold slack at FF in functional mode and +5,311.4 ps and +5.1 ps in
shift mode, and in B +16.8 ps and +5.0 ps, and +5,340.7 ps and +5.0 ps. B's
earlier layout B-t1 had missed flat hold by 6.9 ps on three input ports,
which the top's own sign-off passed; the top's repair now gives the paths
from the inputs more hold margin (Port budgets).

Batch time
----------

A batch's time in a slice follows from its rows and program alone and is
given exactly in *Fluting-SVR interface*, Pass timing. Each pass over the
batch's surviving rows takes the number of issue groups of distinct banks
plus 9 cycles. For planning, no pass takes more than 137 cycles, so a batch
of eight predicates over 1,024 rows has its first result beat at most 1,108
cycles after its last load beat on slices 2, 3, 6 and 7 (12 cycles plus
1,096), one cycle less on the others, unless the batch before it is still
sending. A full batch takes 137 cycles (128 groups) for its first pass,
because its rows fill every bank in turn. A later pass over ``n`` rows
issues at least ``ceil(n / 8)`` groups and at most one group for each block
of eight rows that holds one of them.
Batch ``k`` goes to slice ``k mod 8`` and waits while that slice is busy, so
up to eight batches run their passes at once.

Estimates
---------

The kit's memory macros (``fakeram_256x64`` and ``fakeram7_64x256``) have
typical views only, and the kit has no layout for them. Every figure that
involves their timing or power is therefore an estimate:

- the macros' 218 ps read and 50 ps setup and hold, timed with a 10% derate
  instead of the 5% on other cells
- every slack on a path into or out of a memory, including the memory paths
  in the slice's timing views of the hand-off
- the memories' clock lead over the mean register arrival and the worst hold
  into them at FF: 40.9 ps and +23.5 ps in A's slice (run c5), 34.9 ps and
  +25.0 ps in B's (run B-s2), from the flow's final report
- the power of the slice (55.86 mW in slice-a, 55.98 mW in slice-b) and of
  the cluster (462.7 mW in top-a, 465.2 mW in top-b), which rests on the
  stated macro powers
- every static drop above, since it follows that power

Hand-off views
--------------

``make handoff-a`` writes the views of stepping A into ``build/handoff/a``,
from the slice and top builds in ``build/slice`` and ``build/top``.
``make handoff-b`` does the same for stepping B, from ``build/b/slice`` and
``build/b/top``, into ``build/handoff/b``. Both first run the final stages of
both levels and the slice's abstract, so make builds whatever is missing or
out of date. The target fails if any input is missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``svr_slice.gds``, ``svr_top.gds``
     - layout of each level, the top with each slice's own layout in place
       and the memories empty
   * - ``svr_slice.lef``
     - slice abstract, with M1 to M6 blocked over the outline
   * - ``svr_slice_ss.lib``, ``svr_slice_tt.lib``, ``svr_slice_ff.lib``
     - slice timing views, written from its extracted wires
   * - ``svr_slice.v``, ``svr_top.v``
     - final netlists
   * - ``svr_slice_{ss,tt,ff}.spef``, ``svr_top_{ss,tt,ff}.spef``
     - parasitics of each level at each corner
   * - ``svr_slice_{func,shift}_{ss,tt,ff}.sdc``,
       ``svr_top_{func,shift}_{ss,tt,ff}.sdc``
     - constraints of each level in each mode, port delays resolved at each
       corner
   * - ``MANIFEST.txt``
     - every file with its size, SHA-256 and contents

The SPEF files are extracted afresh from each level's final DEF, with the
kit's rules and via resistances, in the way sign-off extracts for its timing.
They are not the flow's own ``final.spef``, which the router's extractor
writes and sign-off does not time. The kit ships one rules file, so the three
corners of a level share one extraction. The top's SPEF holds the top's nets
only, so flat timing reads each slice's SPEF under its instance (``u_slice0``
to ``u_slice7``), as the project's flat timing check does.

Both sets were written from the final layouts of runs c5, tJ, B-s2 and B-t5,
the layouts that the whole sign-off runs slice-a, top-a, slice-b and top-b
judged.
The SPEF files were not compared with those runs' extraction this time.

The SDC files read on their own, with nothing sourced. Each is written by
``scripts/handoff_sdc.tcl`` from a timing session of its level's final layout
at one corner, with the hand-off's parasitics and, at the top, the slice's
timing view: the session reads the committed constraints as sign-off does,
with the helper and propagated clocks, and writes them out with every port
delay as a plain number. The numbers count from the rising edge of the
delay's clock at its source port, with the clock propagated through the tree:
an input's delay is its budget plus the arrival at the register that
``at_mean_arrival`` names, an output's its budget less that arrival, late for
``-max`` and early for ``-min``. Each file names that register and its
arrival. The arrival differs by corner (in stepping A about 150 ps in the
slice and 270 ps at the top at FF, against 250 ps and 445 ps at SS), hence
one file per corner. Clocks, uncertainty, derates, case analysis, drivers,
loads and exceptions stay as committed, with their comments. The target fails
unless each file, read alone in a plain OpenSTA session of these views, gives
every port the same worst setup and hold slack as the committed constraints
in the session it was written from, within 0.01 ps. The set holds no abstract
or timing view of ``svr_top`` itself.

Stepping A and B
----------------

Stepping B adds IN-list predicates. It keeps A's frozen outlines of both
levels and every pin in its place, so the chip's floorplan, pins and bumps
stay as they are, and B's hand-off holds the same files as A's. B's layouts
are built by A's scripts, unchanged, from B's sources, and sign-off's frozen
check of each level compares B's outline, pins and pin order with A's final
layout. Stepping A reserves the register words that B uses (``CODE[i][j]``
at 0x200 to 0x21C, which read 0 and ignore writes on A), and ``ID`` reads
``SVRA`` (0x53565241) on A and ``SVRB`` (0x53565242) on B.

A program written for A gives the same result beats on B only if it writes
every reserved bit as 0, as the register map of *Fluting-SVR interface*
requires: on B, bits [5:4] of ``PRED_CTRL`` select an IN-list predicate and
its list. With that, only ``ID``, ``CONFIG[15:12]`` and the length of a table
copy (24 ``clk`` cycles on A, 32 on B, so a commit is taken within 32 cycles)
differ. Software must read ``ID`` or ``CONFIG[15:12]`` before it enables an
IN-list predicate, since A runs one as a range predicate. B is therefore
chosen when programs need IN-list predicates, and its hand-off comes from
``make handoff-b``. What B changes and what it costs are in
*Fluting-SVR specification*, Stepping B.

The two steppings side by side in release 1.1, each figure from the run
named in its row (``runs/table.rst``). A's layouts are release 1.0's, and
B's slice and top are runs B-s2 and B-t5. Timing is sign-off's at each level, with setup at SS
and hold at FF, and the project's flat timing check for the cluster; cells
are placed cells without taps, utilization is the specification's, at
placement.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - from
   * - slice utilization at placement (target A 44%, B 48%)
     - 44.6%
     - 47.9%
     - size check on runs c5 and B-s2
   * - slice utilization, final
     - 47.3%
     - 51.3%
     - flow's final report, c5 and B-s2
   * - slice setup slack at SS / hold slack at FF
     - +55.1 ps / +12.1 ps
     - +53.1 ps / +12.1 ps
     - slice-a, slice-b
   * - top setup slack at SS / hold slack at FF
     - +18.4 ps / +5.1 ps
     - +14.1 ps / +4.8 ps
     - top-a, top-b
   * - flat, functional mode: setup at SS / hold at FF
     - +9.8 ps / +5.1 ps
     - +8.1 ps / +4.8 ps
     - flat timing check, release run
   * - flat, shift mode: setup at SS / hold at FF
     - +5,311.4 ps / +5.1 ps
     - +5,304.5 ps / +4.8 ps
     - flat timing check, release run
   * - SLVT share: slice / top / cluster
     - 4.3% / 10.8% / 5.3%
     - 7.8% / 10.7% / 8.2%
     - size check
   * - placed cells: slice / top / cluster
     - 19,798 / 27,761 / 186,145
     - 22,339 / 30,559 / 209,271
     - size check (plan A 22,000 / 30,000 / 206,000, B 26,000 / 30,000 /
       222,000)
   * - hold cells: slice / top
     - 525 / 2,287
     - 800 / 2,320
     - size check
   * - power: slice / cluster (estimates)
     - 55.86 mW / 462.7 mW
     - 55.98 mW / 465.2 mW
     - slice-a, top-a, slice-b, top-b
   * - static drop, worst rail: slice / top / sum
     - 0.30% / 1.55% / 1.85% (``VDD``)
     - 0.37% / 1.55% / 1.92%
     - the same runs
   * - outline, pins and pin order
     - frozen at the RTL freeze
     - equal to A's
     - frozen check of slice-b and top-b

ECO 1
-----

ECO 1 adds ``LOAD_ERRORS`` at 0x01C, the number of malformed load batches
since the core reset, and a revision field ``CONFIG[19:16]`` that reads 1
(*Fluting-SVR interface*, ECO 1). Software tells a part with ECO 1 from a
released one by that field, which reads 0 on both released steppings. Inside
each slice, a load batch of fewer than ``ceil(R / 16)`` beats no longer
stalls the issue window, so revision 1 needs no warm-up (*Fluting-SVR
interface*, Load stream). Such a batch ends at ``ld_last`` like any other,
and its result beats can name rows that were never loaded.

Both changes were made on the routed layouts with every placed cell, the
clock trees, the outline and the pins kept: the slice change on the final
slices of both steppings (runs c5 and B-s2, 25 cells each), and the top
change on the final tops (runs tJ and B-t5) with the changed slices placed
where the released ones were. The floorplan, pins, bumps and the slices'
abstracts stay as they are, and the slices' timing views differ from the
released ones by at most 0.21 ps on A and 3.2 ps on B (run record *ECO 1 on
the released slices*). The hand-off comes from ``make handoff-eco1-a`` and
``make handoff-eco1-b``, with the same files as the released hand-offs, the
changed slices' views among them. At commit aa1e5dd both built their 26
views, the slice GDS and netlist equal to the changed slices' own, and each
of their 12 SDC files passed its check.

.. list-table::
   :header-rows: 1

   * - what changes for integration
     - A with ECO 1
     - B with ECO 1
   * - cells added to each slice (fill aside)
     - 25
     - 25
   * - cells added to the top (fill aside)
     - 339
     - 282
   * - scan chain 17 (``clk``, top level)
     - 843 flops (817 before), polarity kept
     - 888 flops (862 before), polarity kept

The scan test patterns must follow chain 17's new length. The slices'
chains keep their lengths. Everything else in this document holds for the
parts with ECO 1.

Low-power build of B
--------------------

B-LP is stepping B at revision 1 built again for power (*Fluting-SVR
specification*, Low-power build of stepping B). Each memory in the slices
is clocked only on cycles in which it is enabled. Software sees the same
part as B with ECO 1: ``ID`` reads ``SVRB``, ``CONFIG[19:16]`` reads 1, and
the register map, result beats and cycle counts are those of B at
revision 1. B-LP keeps A's outlines, pins, pin order and bumps, so the
chip's floorplan does not change, and its hand-off comes from ``make
handoff-lp`` with the same 26 files. Both levels were laid out whole, so
every view differs from B's, the slice's clock latency included (below),
and the scan chains have new lengths.

.. list-table::
   :header-rows: 1

   * - figure
     - A (release 1.0)
     - B with ECO 1 (release 1.3)
     - B-LP
   * - power on the sign-off workload: slice / top (estimates)
     - 55.86 mW / 462.7 mW
     - 55.94 mW / 465.3 mW
     - 32.33 mW / 275.8 mW
   * - static drop, worst rail: slice / top
     - 0.30% / 1.55%
     - 0.37% / 1.55%
     - 0.24% / 0.89%
   * - slice utilization at placement (B at most 48%)
     - 44.6%
     - 47.9%
     - 48.0%
   * - slice setup at SS / hold at FF
     - +55.1 ps / +12.1 ps
     - +50.8 ps / +12.1 ps
     - +40.1 ps / +12.0 ps
   * - top setup at SS / hold at FF
     - +18.4 ps / +5.1 ps
     - +13.9 ps / +4.8 ps
     - +20.9 ps / +4.5 ps
   * - flat, functional mode: setup at SS / hold at FF
     - +9.8 ps / +5.1 ps
     - +7.7 ps / +4.8 ps
     - +20.8 ps / +0.7 ps
   * - SLVT share: slice / top / cluster
     - 4.3% / 10.8% / 5.3%
     - 7.8% / 10.7% / 8.2%
     - 8.9% / 10.6% / 9.1%
   * - placed cells: slice / top / cluster
     - 19,798 / 27,761 / 186,145
     - 22,364 / 30,841 / 209,753
     - 22,557 / 32,639 / 213,095
   * - slice register clock latency at SS (sign-off)
     -
     - 220.5 ps
     - 262.1 ps

B's figures with ECO 1 are release 1.3's sign-off runs of slice-b-eco1 and
top-b-eco1, and its cells are B's placed cells plus those that ECO 1 added
(25 a slice, 282 at the top). B-LP's come from its record runs at commit
a2f6769, on the layouts that commit 8081b2f builds (``runs/signoff-slice-b-lp.txt``, ``runs/signoff-top-b-lp.txt``)
and ``make own-checks-lp``.

B-LP's scan chains, for the test patterns: the slice's eight chains hold
536 and 537 flops in turn, as B's do, and the top's chains 0 to 15 hold
2,144 and 2,148 flops; chains 16 to 21 hold 866, 866, 867, 866, 866 and 867 flops and chains 22
and 23 hold 988 flops each, where B with ECO 1 has 862 to 888 in chains
16 to 21.

The released parts (revision 0) keep one known issue. A load batch of fewer
than ``ceil(R / 16)`` beats can stall the slice that takes it until the next
core reset, where that slice's memory still holds power-up contents, and the
load stream stops when that slice's turn comes. A batch one beat short or
long never stalls. On those parts the chip should send one whole batch of
1,024 rows to each slice after power-up (eight batches, results
discarded), which prevents the stall across later core resets. A core reset
alone does not. Otherwise the chip must send whole batches, or apply a core
reset once the load stream stops.

ECO 2
-----

ECO 2 mends the slice's load writer, so that a load batch of more than 256
beats keeps every row that it sent (*Fluting-SVR interface*, Load stream).
It is made on the routed slices of A and B at revision 1 and of B-LP, 15
cells each, with every placed cell, the clock tree, the outline and the pins
kept, and each top keeps its layout and takes the changed slice. Nothing
changes at the ports, in the registers or in the timing of a well-formed
stream, and ``CONFIG`` reads as before, so software cannot tell a build with
ECO 2 from one without. The hand-offs come from ``make handoff-eco2-a``,
``-b`` and ``-lp``, with the same 26 files. At commit c38aed6 each built its
26 views, and each of their 12 SDC files passed its check.

.. list-table::
   :header-rows: 1

   * - what changes for integration
     - A at revision 1
     - B at revision 1
     - B-LP
   * - cells added to each slice (fill aside)
     - 15
     - 15
     - 15
   * - slice scan chain 5
     - 511 flops (510 before), polarity flipped
     - 538 flops (537 before), polarity flipped
     - 538 flops (537 before), polarity flipped
   * - top scan chains 5 and 13
     - 2,044 flops each (2,040 before), polarity kept
     - 2,152 flops each (2,148 before), polarity kept
     - 2,152 flops each (2,148 before), polarity kept
   * - slice abstract
     - unchanged
     - unchanged
     - unchanged
   * - largest change of a slice timing view at SS
     - 2.9 ps
     - 4.5 ps
     - 2.2 ps

The scan test patterns must follow the new chain lengths. Everything else in
this document holds for the builds with ECO 2, with the figures of run
record *ECO 2: the load writer on the revision 1 and B-LP slices*.

The builds without ECO 2 keep the fault as a known issue: revision 0 of
both steppings, and the revision 1 and B-LP builds of releases 1.3 and 1.4.
There, beat ``256 + k`` of a batch of more than 256 beats is written over
the rows of beat ``k``, and the batch's results miss its first rows. A chip
that sends only well-formed batches is not affected. ``LOAD_ERRORS`` counts
such a batch at revision 1, so software can discard its results.
