Fluting-SVR specification
=========================

Fluting-SVR is the late-filter selection-vector rebaser of the query
accelerator, one of four filter clusters on the chip. Table pages arrive on a
512-bit load stream, eight slices run a program of range predicates over each
1,024-row batch, and the indices of the surviving rows leave on a 128-bit
result stream to the projection engine. The cluster is built in ASAP7 and
closed at 1.125 GHz. The ports, registers and every rule that is visible
outside are in the interface document (*Fluting-SVR interface*). This
document describes how the cluster does it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells planned
     - macros
   * - slice
     - ``svr_slice``
     - 8, ``u_slice0`` to ``u_slice7``
     - 22,000 (26,000 with B)
     - 8 ``fakeram_256x64``, 2 ``fakeram7_64x256``
   * - top
     - ``svr_top``
     - 1
     - 30,000
     - the eight slices

The slice is a hardened partition with one abstract. Copies 0 to 3 are placed
R0 in the north row and copies 4 to 7 MX in the south row, so that every
slice has its pins on the spine.

The whole cluster holds 8 x 22,000 + 30,000 = 206,000 cells (222,000 with
B), counted as placed with the clock tree and hold repair and without taps.
The first plan gave the slice 24,000 cells and the top 14,000. Run tB, on the
slice of run c4, measured 22,018 cells in the slice and 31,085 in the top, and
the plan now takes that split, rounded to keep the cluster at 206,000. With B
the slice is planned at 26,000 cells and the top at 30,000. These level figures
give 8 x 26,000 + 30,000 = 238,000, so B's cluster target of 222,000 leaves
about 24,000 cells for each slice beside a top of 30,000.

The top's cells in run tB fall into these kinds (final summary report of the
top):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - flops
     - 6,335
     - 2,308.9
   * - clock gates
     - 398
     - 104.5
   * - clock tree
     - 758
     - 135.7
   * - hold buffers
     - 3,509
     - 298.2
   * - port buffers
     - 781
     - 68.2
   * - logic
     - 19,304
     - 1,819.9
   * - total
     - 31,085
     - 4,735.3

The logic includes 7,971 cells from the timing and electrical repair, nearly
all of them buffers, and 7,504 of those stand in the spine between the slice
rows, on the slice buses. With the port buffers they make up the 8,752 cells
that the project's size check counts as repair buffers, which leaves 11,333
cells of logic proper.

The sign-off limits of each level lock a ``cells`` figure, 52,000 for the
slice and 28,000 for the top. These are ceilings at twice the estimates they
were set from (26,000 for the slice with B, 14,000 for the top), and the
sign-off size check judges the synthesized netlist's logic cells, buffers and
ties aside, at 1.5 times them (78,000 and 42,000). The cluster is held to its
target by the project's size check (see the verification document, Project
checks).

Function
--------

A batch is loaded into one slice, 8 rows a beat pair. While it loads, the
slice also writes the identity selection vector (every row from 0 to R - 1)
into vector macro 0. Then the slice runs one pass for each valid entry of its
predicate table. A pass reads the current vector, fetches the predicate's
column for each listed row, compares it with the bounds and writes the rows
that pass as the new vector into the other vector macro. After the last pass
the slice drains the final vector to the result merge, two result beats per
vector word, and is idle again.

Each vector word holds 16 slots of 16 bits, ``{valid, 5'b0, row[9:0]}``, and
a pass over ``n`` rows reads ``ceil(n / 16)`` words. A pass's survivors are
written in row order from slot 0 of word 0, and the last word's empty slots
have valid = 0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - word
     - size (um)
   * - bank ``b`` (0 to 7)
     - ``fakeram_256x64``
     - 8
     - address ``{row[9:3], col[1]}``, bits 31 to 0 column ``col`` with
       ``col[0]`` = 0, bits 63 to 32 with ``col[0]`` = 1, for rows with
       ``row[2:0] = b``
     - 16.72 x 42.0
   * - vector ``v`` (0, 1)
     - ``fakeram7_64x256``
     - 2
     - 16 slots of 16 bits
     - 33.25 x 46.8

Both macros have one read-write port, a 218 ps read and 50 ps of setup and
hold, all from typical views only (240 and 55 ps with the 10% derate). They
are instantiated only inside ``svr_bank_ram`` and ``svr_vector_ram``. The kit
has no model of ``fakeram7_64x256``, so the testbench uses the project's own
model of both macros. Like the kit's views, it gives the word read at an
enabled edge until the next edge, and an unknown word after an edge without
enable, so the design registers read data in the cycle after the read.

Pass pipeline
-------------

``LANES`` (package ``svr_pkg``, 6 to 8) is the number of rows that a slice
can issue per cycle. The pass pipeline has nine stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - placed near
   * - V0
     - vector address and enable registered at the macro
     - vector macros
   * - V1
     - vector word out (218 ps), registered as the window's input word
     - vector macros
   * - I
     - window: leading conflict-free count, shift, bank addresses
     - issue unit
   * - A
     - bank addresses registered at the bank pins
     - each bank
   * - R
     - bank read (218 ps), column half select, registered
     - each bank
   * - X
     - bank-to-lane crossbar, registered
     - bank array centre
   * - C
     - range compare, pass bits registered
     - lanes
   * - P
     - prefix sum, compaction into the staging word
     - compactor
   * - W
     - staging word registered at the write macro, written
     - vector macros

The window holds the rows still to be issued, each with its 10-bit index and
a one-hot code of its bank (``row[2:0]``). In stage I it looks at its first
``LANES`` entries and issues the longest leading run whose banks are all
different. The window then shifts by the count issued (0 to ``LANES``), and
the input word from V1 is appended behind the entries that remain. The count
is computed and fed back to the shift within one cycle, and the window never
selects from an arbitrary position.

Issued row ``l`` of a cycle goes to lane ``l``. Its bank gets the address
``{row[9:3], col[1]}`` in stage A. In stage R the bank's 64-bit word is cut
to the column's half, and in stage X each lane takes the half from the bank
of its row. Lane ``l`` compares in stage C. The row indices travel from I to
P on a delay line beside the datapath, so only the pass bits leave the lanes.
In stage P the compactor counts the pass bits of the lanes below each lane
and appends the passing rows to the staging word. When the staging word holds
16 rows it is written in stage W. At the end of the pass a partly filled word
is written with its empty slots invalid.

A pass over 1,024 rows without bank conflicts issues for 128 cycles with
eight lanes (171 with six). The pass turnaround, from the vector read of one
pass to the last compacted write, is ten cycles: the nine stages and one
cycle for the end marker, which leaves the window in the cycle after the last
row. A batch of one row therefore takes ten cycles more for each further
predicate. The next pass reads its
first vector word in the cycle after the previous pass's last write. A pass
over no rows still sends its end marker down the pipeline, so it takes the
same ten cycles and its report comes at the same place.

Bank conflicts cost issue cycles. When every survivor lies in one bank the
window issues one row per cycle.

Load writer and result drain
----------------------------

The load writer registers the load bus at the slice port. Beats 0 to 255 of
a batch are written, beat ``n`` at address ``n`` of all eight banks. For each
``n`` below ``ceil(R / 16)`` the identity word ``n`` (rows ``16n`` to
``16n + 15``, valid where the row is below ``R``) is registered at vector
macro 0 in the same cycle and written at address ``n`` in the next. The first
pass starts in the cycle after the last beat has been written.

A batch of more than 256 beats is a protocol error. With ECO 2 its beats from
256 on write no bank, so every row that it sent keeps its value, and beat
``256 + n``, for ``n`` below ``ceil(R / 16)``, writes identity word ``n``
again with the value that it holds. Without ECO 2 (revision 0 of both
steppings, and the revision 1 and B-LP builds of releases 1.3 and 1.4) the
beat count wraps, and beat ``256 + k`` is written over the words of beat
``k``.

The result drain reads the final vector one word at a time, keeps up to two
words, and sends each word as two result beats of eight slots, one beat per
cycle while the top level grants permission. A beat with no valid slot is
sent only when the batch has no survivor.

Pass sequencer, table and counters
----------------------------------

The pass sequencer walks the table from entry 0 to 7, starts a pass for each
valid entry, swaps the vector macros after each pass, and reports the pass on
``st_*`` when its last word has been written. Each report carries the entry's
program index, so counts follow the predicate when the order changes. The
table is 8 entries of control, low bound and high bound.

Top level
---------

Load distributor
^^^^^^^^^^^^^^^^

The distributor registers the load stream at the west edge and drives one
512-bit bus east along the spine, registered again at the spine's midpoint.
Slices 0, 1, 4 and 5 take the bus from the west register and slices 2, 3, 6
and 7 from the midpoint register. The select of the target slice travels with
the data. Batches go to slices in strict round-robin order.

Result merge
^^^^^^^^^^^^

The merge drains the slices in load order. It grants permission to the slice
that holds the oldest batch, collects its beats into a FIFO at the east end,
puts the slice number into each valid slot, and moves on to the next slice
when the batch's last beat arrives. The FIFO's free space, less the beats
that the permission already granted may still bring, decides the permission.

The output stage has two entries. The first drives ``res_valid``,
``res_data`` and ``res_last`` straight from flops. The second holds a beat
that arrives while the first is waiting. The FIFO pops into the stage when
the second entry is empty, which does not depend on ``res_ready``.
``res_ready`` reaches only the clock-gate enable of the first entry and the
two valid flops.

Register file and program distributor
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The register file runs on ``reg_clk`` and holds the shadow and committed
programs. The core holds the active program and the order, and the program
distributor copies them into idle, stale slices over the shared ``pt_*`` bus
with one write enable per slice. The commit is a request and acknowledge pair
of levels between the two domains.

Reorder unit
^^^^^^^^^^^^

Each slice's reports are caught in a holding register at the top level, and a
round-robin arbiter adds one report per cycle into the window counts (15 bits
each, since 16 batches hold at most 16,384 rows). A sort computes
``cost * evaluated`` for each predicate, then runs a stable bubble sort over
the snapshot's order, comparing ``N(a) * D(b)`` with ``N(b) * D(a)`` on one
shared 31 x 15 bit multiplier, where ``N = cost * evaluated`` and
``D = evaluated - passed``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - domain
   * - ``clk``
     - ``clk``
     - 0.889 ns
     - 10 ns
     - slices, load distributor, result merge, program distributor, reorder
   * - ``reg_clk``
     - ``reg_clk``
     - 1.778 ns
     - 10 ns
     - AXI4-Lite register file

``reg_clk`` is divided from ``clk`` by the chip's clock generator, and its
rising edges fall on every second ``clk`` edge. The constraints create both
clocks with one time origin, so the paths between them are timed as
synchronous paths of one ``clk`` period with no exception. The register file
holds every value that the core reads stable for at least a full ``reg_clk``
cycle, and the core holds the acknowledge and the values that the register
file reads for at least two ``clk`` cycles.

Modes are functional (``scan_en`` = 0) and scan shift (``scan_en`` = 1, both
clocks at 100 MHz in phase). There is no capture-at-speed mode.

Clock gates are one wrapper, ``svr_clock_gate``, around ``ICGx1`` with its
test enable on ``scan_en``. Gates are instantiated for the wide register
groups (the load bus stages, the bank read registers, the crossbar registers,
the result FIFO and output stage) and inferred by synthesis elsewhere.

Resets
------

Each reset passes a two-flop synchronizer wrapper, ``svr_reset_sync``, whose
flops sample the pin, so assertion and release both reach the domain on a
clock edge. Every other flop has a synchronous reset or none, because ASAP7
has no scan flop with an asynchronous reset. Only the synchronizer flops are
left off the scan chains.

The core reset then passes a reset tree of two registered stages at the top
level and the slice's port register, three stages in all. The top level's
core logic takes its reset from a third stage at the top level, so it leaves
reset on the same edge as the slices. A core reset acts at the sixth ``clk``
edge counted from the first that samples the pin low. The minimum low time
of 5 cycles lets at least four edges sample the pin low, which keeps
``ld_ready`` at 0 until the program unit is in reset. The ``ld_ready`` flop
takes the synchronizer's output, so it is low from the third such edge,
before a reset of minimum length can end. Otherwise a beat offered as
the pin rises could be taken just before the load distributor enters reset,
and lost. The register reset has no tree.

Test
----

Every flop but the synchronizers is replaced by a mux-D scan flop (``SDFH``,
which gives only QN, so the chains invert). Each slice has eight chains,
stitched by location after the first global placement. The top level has six
chains on ``clk`` and two on ``reg_clk``, and chains never mix clocks.

Floorplan
---------

Slice
^^^^^

The slice's macros take 8 x 16.72 x 42.0 + 2 x 33.25 x 46.8 = 8,730 um2.
The outline was sized for the first plan of 24,000 cells (see Levels) at
about 0.14 um2 each, about 3,300 um2, and 44% utilization. Utilization here
is the standard-cell area, without taps, fill and decap, over the core less
the macro footprints, on the placed design before the clock tree. That gives
a core of 8,730 + 3,300 / 0.44 = 16,230 um2, about 105 um along the spine and
158 um deep (1.5:1). Stepping B must fit A's frozen outline (see RTL
freeze). Its target there is 48% at placement. The planned 8% of added logic
would give 48.2% on that outline and a count of B's own cells gives 49.5%, so
the target is a risk (see Stepping B, Area).

The far half of the slice holds the eight banks in two rows of four. The
banks stand in facing pairs, one mirrored (MY) and one not (R0), so that the
pins of a pair, all on the macros' left edges on M4, share one vertical
channel. The crossbar and the lanes sit between the two pairs, at the centre
of the array, where every bank's read data is within about 45 um. The near
half holds the two vector macros, facing each other across the issue unit and
the compactor, and the load and result port registers line the pin edge. Every
pin is on the bottom edge, which faces the spine in both rows because the
south row is mirrored about the x axis.

The lane region and the channel of the west pair are kept below full
density, because stepping B adds its IN-list compare there without any change
of outline (see Stepping B, Lanes).

Top
^^^

Four slices side by side take 4 x 105 + 3 x 12 = 456 um, and two rows with a
spine of 50 um take 2 x 158 + 50 = 366 um, so the die is about 480 x 390 um
on the planning outline. The floorplan script derives the die from the
slice's outline, and with the frozen slice below it is 461.4 x 374.2 um:
channels of 11.9 um, a spine of 50.0 um and a 12 um strip round the slices.
The spine runs west to east between the rows. The load distributor sits at
its west end, the result merge at its east end, and the register file and the
reorder unit at its centre. The AXI4-Lite wires come down the centre channel
from the north edge, and clock, reset and scan come up the south centre
channel. The top routes signals on M1 to M7, with M7 over the slices.

Port budgets of the slice
^^^^^^^^^^^^^^^^^^^^^^^^^

Every slice port is registered inside the slice next to its pin, so the
slice needs little of the cycle. The top level needs most of it, because a
load bus stage drives up to about 230 um of spine and channel to reach the
farthest slice pin. Of the 889 ps less 27 ps of uncertainty we give the top
550 ps as the slice's input and output delay, and leave the slice 312 ps from
pin to port register and from port flop to pin. In shift mode the budget is
4 ns, as at the top.

The slice's own tree clocks its registers 10 to 25 ps after the top's mean
arrival at FF. The top therefore clocks every register that launches into a
slice input (the load bus, the table port, the result ready and the reset
tree) at least 20 ps after the registers of the slices it feeds, with delay
buffers on those registers' clocks. A slice input then changes no sooner than
20 ps plus one clock-to-output after the slice's edge, which is about 45 ps
with the fastest scan flop at FF, and the slice's budget takes 40 ps of it as
its minimum input delay in both modes, because the clock tree is the same in
shift mode. The slice's input port registers sit behind clock gates and are
clocked up to 23 ps after its mean arrival, so with a minimum of 0 each of
them needed 20 to 40 ps of delay cells at FF (1,033 cells a slice). Where the
top's own wires fall short of the promise, its hold repair pads the load bus
once before it fans out to the slices, not once in each slice. The scan inputs keep
a minimum of 0. The top's timing with the slice's timing views, and flat
timing across both levels, check that the top keeps this promise.

Power
-----

Slices use M1 and M2 rails, M5 and M6 straps and M4 to M5 connections over
the macros, with their supply pins on M6 and nothing above it. The top adds an
M8 and M9 mesh over the die, joined to the slices' M6 pins through M7, and is
fed at points on M9 at a 50 um bump pitch. The static drop limit of 3% is
split as 1% in the slice and 2% at the top, since the two add. The macros draw
1.5 mW (``fakeram_256x64``) and 2.5 mW (``fakeram7_64x256``) each.

RTL freeze
----------

The RTL of stepping A is frozen, and with it the outlines below, taken from
A's placement at 44.6% slice utilization (the first placement of the full RTL
gave 36.0% on the planning outline, so the slice was cut to fit). Stepping B
must fit these outlines, with the same pins in the same places (see
Stepping B).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - slice
     - 100.44 x 150.12
     - 15,078.1
     - 99.36 x 149.04, inset 0.54
     - 14,808.6
   * - top
     - 461.376 x 374.220
     - 172,656.1
     - 460.296 x 373.140, inset 0.54
     - 171,754.8


Stepping B
----------

Stepping B adds IN-list predicates, which match a column against one of two
lists of four 32-bit dictionary codes. The rules seen from outside are in the
interface document (*Fluting-SVR interface*, Stepping B). B is an RTL patch
in ``eco/`` that make applies to a copy of A's RTL. It changes ``svr_pkg``,
``svr_top_regs``, ``svr_top_program``, ``svr_top``, ``svr_slice_sequencer``,
``svr_slice_lane`` and ``svr_slice``, and no port of ``svr_top`` or
``svr_slice``. Both levels are implemented again inside A's frozen outlines,
with A's pins and macro placement.

Release 1.0 stored all four codes of each list in every slice and compared
the value with each of them in every lane. Its slice filled 49.1% of the core
at placement, over the 48% target. Release 1.1 matches code 0 of a list
through the lane's range compare and stores and compares only codes 1 to 3
(Area, below). Timing and region figures marked as estimates were made
before B was built.

Top-level changes
^^^^^^^^^^^^^^^^^

The register file widens ``PRED_CTRL`` to six bits and adds the eight
``CODE`` words to the shadow and the committed program. The program
distributor keeps a third copy of them in the active program. That makes 24
code words and 48 control bits more at the top, all moved by A's commit
handshake, so the clock crossing keeps its structure. The read mux gains the
eight ``CODE`` words, and ``ID`` and ``CONFIG`` take their B values.

The distributor's copy counter gets a second phase. After entry 7's high
bound it writes the eight code words at ``pt_addr`` 0x20 to 0x27, and the
copy ends with ``CODE[1][3]``. The stale marks still clear as the last write
enters the ``pt_*`` flops, so the end of a copy and everything that waits for
it move 8 cycles later. For an IN-list entry the distributor writes the
signed bit as 0 and code 0 of the entry's list as both bounds, so the slice's
range compare is true exactly for that code. The copy still writes all eight
code words, and a slice keeps codes 1 to 3 of each list and ignores the
words at ``pt_addr`` 0x20 and 0x24. The copy therefore keeps its length of
32 cycles.

A copy holds back only the first beats of the slices that it writes. Copies
follow a commit, a core reset or a new order, and a new order comes at most
once per 16 batches. Each copy that the load stream has to wait for costs it
8 cycles more than in A. The figures ``turnaround_cycles``, ``pass_cycles``
and ``load_cycles`` do not include a copy.

Lanes
^^^^^

The sequencer holds codes 1 to 3 of both lists (six code words) as part of
its table, with no reset, and two more bits in each entry. At each pass
boundary it registers the chosen entry's IN-list and list bits together with
its bounds, which for an IN-list entry both hold code 0 of its list. A row of
96 two-input muxes, steered by the registered list bit, gives the pass's
other three codes, which then stay still for the whole pass. Each lane
compares its 32-bit value with those three codes in stage C, in parallel with
the range compare, and ORs the three matches. Its pass flop then takes
``valid & (in_range | (in_list & match))``. For a range entry ``in_list`` is
0 and the pass bit is A's. For an IN-list entry the range compare matches
code 0 and the lane's equality compares match codes 1 to 3.

For example, take list 1 with the codes 7, 9, 20 and 3. An IN-list entry on
list 1 reaches every slice with both bounds at 7, and the slice holds 9, 20
and 3 as list 1's stored codes. A row whose value is 7 passes by the range
compare, rows of 9, 20 or 3 pass by the code match, and a row of 8 fails
both. Two entries naming list 1 both carry 7 as their bounds.

The codes are compared with the raw value, because the sign flip of the range
compare does not change equality. The pipeline keeps its nine stages, so a
pass still turns around in ten cycles and a pass over 1,024 rows still issues
for 128 cycles.

On run c4's routed database, stage C has 90.5 ps of setup slack at SS, 30 ps
more than the slice's worst path (+59.8 ps at sign-off), which runs from a
lane pass flop through the compactor in stage P. The range compare is 20
gates deep, and the code match is much shorter. What B costs the range
compare is one more input at the pass flop's last gate (about 25 ps) and
three or four more loads on every bit of the lane value register (about
20 ps). The table and the region figures below are release 1.0's estimates
for four codes a list.

.. list-table::
   :header-rows: 1

   * - path into a lane pass flop, SS
     - A, run c4
     - B, estimate
   * - range compare from the bound registers (worst, lane 2)
     - +90.5 ps
     - about +65 ps
   * - range compare from the lane value register
     - +98.4 ps
     - about +55 ps
   * - code match from the lane value register
     - none
     - about +400 ps
   * - code match from the list bit through the select muxes
     - none
     - about +250 ps

The match path from the value register is the register (about 100 ps), an
XNOR (40 ps), a 32-input AND in three levels (130 ps), the OR of four
(40 ps), the last gate (35 ps) and about 30 ps of wire. That is 375 ps of the
790 ps available, where the range compare from the same register takes
694 ps. The path from the list bit adds a buffer tree to the 128 muxes, the
mux and the wire to the lanes, about 160 ps. Stage C
therefore keeps about +55 ps, close to stage P. Should the value register's
extra loads cost more, a buffer on the match branch of each value bit takes
them off the range compare. Such buffers would cost about 20 um2, more than
release 1.1 has left under 48%, so the measured slack decides. On B-s2's
final database stage C has +57.9 ps at SS in the flow's report, from lane
7's value register, and the slice's worst path (+50.7 ps) runs from
``ld_valid``. The buffers were not needed.

The lanes and the crossbar sit in the gap between the bank pairs, and some
lane value registers sit in the channel of the west pair (banks 0, 1, 4 and
5). On c4's database the regions are filled as follows (cell area, with clock
and hold cells, over the region's area), and B's estimate is given beside it:

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - cells, c4 (um2)
     - fill, c4
     - cells, B (um2)
     - fill, B
   * - gap between the bank pairs (lanes, crossbar)
     - 917
     - 436
     - 47.6%
     - about 521
     - about 56.8%
   * - channel of the west pair
     - 913
     - 297
     - 32.5%
     - about 492
     - about 53.9%
   * - channel of the east pair (table, bound registers)
     - 909
     - 440
     - 48.4%
     - about 447
     - about 49.2%
   * - between the vector macros (issue, compactor)
     - 1,538
     - 950
     - 61.8%
     - 950
     - 61.8%

B splits the match logic between the gap and the west channel. The lanes
whose value registers sit in the west channel, four of the eight in the
estimate, keep their XNORs, AND trees and OR of four there, beside the value
register. Each of them sends one match bit across to its pass flop in the
gap, on a path with about +400 ps of slack. The other lanes compare beside
their value registers in the gap. The code words and their select muxes
(about 110 um2) also go into the west channel, the emptiest part of the array,
next to the lanes. Of the 170 um2 of match logic, about 85 um2 then goes into
the gap and 85 um2 into the west channel. B adds nothing between the vector
macros, which stay the densest region. Release 1.1 has 96 select muxes and
code nets and about 123 um2 of compares (Area, below), and the run records
of B-s1 and B-s2 give the measured fill of each region.

The placer decides the final places. One of c4's six global-route edges over
capacity lies in the gap, and the 128 code nets still run down the gap to the
lanes there, so B's placement run record reports the fill of each region and
the global-route overflow of B's slice in it, beside c4's.

Counters, cost and reorder
^^^^^^^^^^^^^^^^^^^^^^^^^^

Nothing changes here. A slice reports an IN-list pass by program index like
any other, and the reorder unit and the sort see only indices, counts and
costs. The IN-list and list bits travel in the entry's control word, and
code 0 of the entry's list in its bounds, so a new order moves them with
their entry. Codes 1 to 3 belong to the lists and stay where they are.

A programs and more than two IN-list predicates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An A program writes its reserved bits as 0 (*Fluting-SVR interface*,
Register map), so every IN-list bit is 0 and every entry is a range entry.
The IN-list term of each lane is then 0 and its pass bit is
``valid & in_range``, the one that A computes. The
result beats are the same bit for bit, and ``ORDER``, ``BATCHES`` and
``SORTS`` follow A's rules. Only ``ID``, ``CONFIG[15:12]`` and the copy
length differ.

The hardware does not count IN-list predicates. Each entry names its own
list, so three or more IN-list predicates run as the interface defines them,
sharing the two lists, and no logic is spent on a limit.

Commit, reorder and resets
^^^^^^^^^^^^^^^^^^^^^^^^^^

The codes move with the program along A's path. They go from the shadow to
the committed program at the commit's ``reg_clk`` edge, from there to the
active program when the core takes the commit, and into every stale slice in
the next copy, after the entries. The core takes a commit and applies a new
order only between copies, and a slice takes no batch before its copy has
ended, so a slice never runs the codes of one program with the entries of
another. A new order rewrites the codes with the values they already have.

A reset that arrives while a copy writes the code words (copy cycles 24 to
31) acts as follows when it comes alone.

.. list-table::
   :header-rows: 1

   * - reset
     - during the copy
     - slices afterwards
   * - ``rst_n``
     - ``pt_we`` falls with the reset, so the copy stops. Every slice resets
       its entries to invalid and keeps whatever code words the copy reached.
       After the reset the core takes the committed program and copies all 32
       words into every slice before ``ld_ready`` rises.
     - the committed program, codes included
   * - ``reg_rst_n``
     - The copy reads only the active program on ``clk`` and completes. The
       shadow and committed programs clear, codes included, and a pending
       commit is taken whole or not at all.
     - the active program, codes included

Area
^^^^

The frozen slice core has 14,808.6 - 8,730.1 = 6,078.5 um2 outside the
macros. A's placement on it filled 44.6% with 2,710.1 um2 of standard cells.
B's target is the planned 48% at placement, which allows 2,917.7 um2 of cells
and leaves 207.6 um2 for B. The planned 8% more logic would already give
48.2%, because A's outline was frozen at 44.6% and not at 44.0%.

Release 1.0's slice (run B-s1) placed 2,984.9 um2, 49.1%, which is 274.8 um2
over A. The table gives B's own area by part on synthesized netlists, counted
by ``tools/b_area_parts.sh``. It synthesizes each design as the flow does
(flat, the total) and once more with the lanes and the sequencer kept as
modules, which splits the area by part. Areas are the cells' outlines, as
the placement reports count them.

.. list-table::
   :header-rows: 1

   * - part, synthesized (um2)
     - A
     - B 1.0
     - B 1.1
     - B 1.0 over A
     - B 1.1 over A
   * - code words, scan flops and clock gates
     - 0
     - 76.7 (256 flops)
     - 57.6 (192 flops)
     - +76.7
     - +57.6
   * - IN-list and list bits
     - 0
     - 4.7
     - 4.7
     - +4.7
     - +4.7
   * - sequencer, other logic (table write, list select)
     - 265.1
     - 278.0
     - 275.3
     - +12.9
     - +10.2
   * - eight lanes (range compare, code compares)
     - 72.6
     - 236.7
     - 195.5
     - +164.1
     - +123.0
   * - rest of the slice
     - 1,865.5
     - 1,876.8
     - 1,874.3
     - +11.2
     - +8.7
   * - total with the modules kept
     - 2,203.2
     - 2,472.8
     - 2,407.3
     - +269.6
     - +204.1
   * - total as the flow builds it (flat)
     - 2,184.5
     - 2,407.5
     - 2,353.3
     - +222.9
     - +168.8

The lanes' compares are 61% of release 1.0's own area and the code words
28%. Each 32-bit code compare costs 41 um2 over the eight lanes and each
code word 9.6 um2 with its clock gate. From the flat netlist to placement,
B 1.0's own area grew from 222.9 to 274.8 um2 (23%), mostly scan muxes,
inverters and repair buffers. The slice had to lose 67.2 um2 at placement to
meet 48%, so we aimed at 75 um2 or more, about 61 um2 at synthesis, and
judged each candidate by a placement run of the whole slice:

.. list-table::
   :header-rows: 1

   * - candidate
     - what it removes
     - cells at placement (um2)
     - utilization
     - setup at placement
   * - release 1.0
     -
     - 2,984.9
     - 49.1%
     - +19.7 ps
   * - code 0 as both bounds of an IN-list entry (taken)
     - one code compare a lane, two code words, 32 muxes
     - 2,910.5
     - 47.9%
     - -39.4 ps
   * - codes 0 and 1 as the bounds, equality taken beside the range compare
     - two code compares a lane, four code words, 64 muxes
     - 2,924.8
     - 48.1%
     - -60.4 ps
   * - the same with the range compare written out bit by bit
     - as above
     - 2,948.9
     - 48.5%
     - +37.4 ps
   * - code 0 as both bounds, code 1 in the high bound and a pass register
     - two code words more, 32 muxes
     - 2,913.7
     - 47.9%
     - +7.6 ps

Synthesis did not share the equalities of the second candidate with the
range compare's bit compares. They cost 60 um2 over the eight lanes, as much
as the XNOR compares they replaced, and the range compare, now feeding both,
missed setup at placement by 60 ps. The fourth candidate saves 32 flops over
the taken one, but its new pass register and mux cost as much again in
buffers. The list-select muxes and the buffers on the code nets come to
about 25 um2 together, too little on their own. Two smaller changes on top
of the taken candidate, the list bit held in the entry's signed bit and the
codes compared with the compare key, gave 48.2% and 48.0%, as synthesis
spent the saving elsewhere. The trials are recorded in run record B-s2.
Setup at placement is judged
before the clock tree and its repair. A's own slice reads -74.8 ps there and
+48.8 ps at the end of the flow, and the taken candidate ends at +50.7 ps.

Release 1.1 takes the first candidate. Its placed slice holds 2,910.5 um2,
47.9%, 7.2 um2 under the bound. The flow builds the same slice from the same
sources byte for byte, so the figure repeats, but any later change to B's
slice logic has to be weighed against that margin.

.. list-table::
   :header-rows: 1

   * - figure
     - A (c5)
     - B 1.0 (B-s1)
     - B 1.1 (B-s2)
   * - standard cells at placement
     - 2,710.1 um2
     - 2,984.9 um2
     - 2,910.5 um2
   * - utilization at placement
     - 44.6%
     - 49.1%
     - 47.9%
   * - with clock tree, repair and hold cells, final
     - 2,875.6 um2, 47.3%
     - about 3,191 um2, 52.5%
     - 3,117.0 um2, 51.3%
   * - slice cells as placed, final
     - 19,798
     - 22,880
     - 22,339

The targets stay 48% at placement for the slice and 222,000 cells for the
cluster, and the project's size check holds B's placed slice and B's cluster
to them. A miss would be entered in the pending sign-off items
(``tb/pending``) with its figure and cause and reported in *Fluting-SVR
integration*, Stepping A and B, and the planned figure would not be changed.

Verification of B
^^^^^^^^^^^^^^^^^

B is verified by A's testbench, extended, and by the reference model, which
gains IN-list predicates, the code lists, B's register fields and the 40-word
table image. The bench's copy length becomes 32 cycles. These runs are added
to A's:

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``inlist``
     - programs with zero, one and two IN-list predicates, on one list and
       on both; for each code, rows equal to it and one off on each side,
       wrapping at 0x00000000 and 0xFFFFFFFF; codes 0x7FFFFFFF and 0x80000000
       with the signed bit set and clear; one value repeated in all four
       words; a batch in which each of the four codes matches; bounds that
       would reject every row; an empty list, written as a range predicate
       with low > high (``PRED_CTRL[4]`` = 0); three to eight IN-list
       predicates sharing the lists; batches of 0, 1, 13 and 1,024 rows and
       every survivor in one bank
   * - ``inlist_reorder``
     - IN-list and range predicates mixed, with costs and rejection rates
       that sort the IN-list predicates first, last and between range
       predicates, then re-sorted when the rates change; ``ORDER`` and the
       results after every window against the model
   * - ``inlist_commit``
     - ``CODE`` words and ``PRED_CTRL[5:4]`` rewritten word by word while
       1-row and 8-row batches stream, with the commit swept across batch
       boundaries and across each cycle of a copy; every batch must match the
       old or the new program whole
   * - ``inlist_reset``
     - ``rst_n`` alone and ``reg_rst_n`` alone at their minimum length,
       starting at each of copy cycles 24 to 31 after a commit and after a
       new order, then batches with two IN-list predicates against the
       committed program (after ``rst_n``) or the active one (after
       ``reg_rst_n``)
   * - A's runs on B
     - ``workload``, ``stall``, ``rows``, ``commit``, ``reorder``,
       ``core_reset``, ``reg_reset``, ``both_resets``, ``phase`` and
       ``random`` (seeds 1 and 2) with A's programs and cases, which must
       give A's result beats, with the register checks expecting B's ``ID``,
       ``CONFIG`` and ``PRED_CTRL`` fields
   * - ``workload_inlist``
     - a sustained workload with two IN-list predicates among four at full
       load rate, meeting the bounds of ``lanes``, ``turnaround_cycles``,
       ``pass_cycles`` and ``load_cycles``, then the figure below

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - ``inlist_pass_cycles``
     - ``pass_cycles``, measured with an IN-list predicate as the second
       predicate: column 1 of every row holds its row number mod 4, and the
       IN-list predicate on column 1 has the codes 0, 1, 2 and 3, so that
       every row passes
     - equal to ``pass_cycles``, and ``inlist_pass_cycles * lanes`` at most
       1,031

B's sign-off can hold ``inlist_pass_cycles`` as its goal figure, 128 with
eight lanes, as A's top holds ``pass_cycles``.

ECO 1
-----

ECO 1 counts malformed load batches in a new register, ``LOAD_ERRORS``, and
sets a revision field in ``CONFIG`` (*Fluting-SVR interface*, ECO 1). It is
made the way a block is changed close to tape-out. The RTL change is a patch
in ``eco/`` that applies to A's sources and to B's after B's patches, and the
layout change is made on the routed, filled top of each stepping (runs tJ
and B-t5) with every placed cell, the clock trees, the outline and the pins
kept. One change inside the slice is made the same way on the routed slice
of each stepping (Slice change below). The released steppings stay
buildable and unchanged.

RTL
^^^

A new top-level unit, ``svr_top_load_errors``, watches the load
distributor's west stage. Each cycle in which that stage holds a new beat
(``west_valid_q``) it checks the beat against the count of its batch:

- ``open_q`` is 1 after a beat without ``ld_last``, so the next beat
  continues a batch. A beat with ``ld_last`` clears it.
- ``left_q`` (9 bits) holds the beats still expected after the current one.
  A first beat loads it from its own ``ld_rows`` as ``2 * ceil(R / 8) - 1``,
  or 0 when ``R`` is 0, and every later beat takes one off. A beat that
  arrives when nothing is left sets it to 0x1FF, which stays until the end
  of the batch.
- A beat with ``ld_last`` whose remaining count is not 0 adds one to
  ``count_q`` (16 bits).

A first beat is checked against the value loaded from its own
``ld_rows``, never against ``left_q``, and 0x1FF is held to the end of the
batch however long it runs. ``west_valid_q`` is the registered handshake
(``ld_valid`` and ``ld_ready``), so it is 1 for exactly one cycle for each
accepted beat, also when the sender holds a beat while ``ld_ready`` is 0.
``open_q`` and ``count_q`` take the core reset, like the rest of the load
distributor. ``left_q`` has none, because it is read only within a batch.
The 26 flops sit on ``clk``. The register file gains an input for the count,
word 0x007 in its read mux and the revision in ``CONFIG``. No port of
``svr_top`` or ``svr_slice`` changes.

The count reaches the register file's read data flops (``rdata_q``, on
``reg_clk``) as ``BATCHES`` does: a path of one ``clk`` period with no
exception. The count moves only at a ``clk`` edge, so a read at that edge
takes the old value whole and a read one ``reg_clk`` edge later the new
value whole. The count can move on two edges in a row, unlike the values
that Clocks says the core holds for two cycles. That rule serves values
that must be taken together with others, and the count is a single value
read whole at one edge, so it needs no such hold.

Netlist change
^^^^^^^^^^^^^^

The change is written by hand as a gate-level netlist of ASAP7 cells
(``eco/eco1-netlist.v``). It holds the 26 flops as ``SDFH`` scan flops, the
check and count logic, two word decoders for words 6 and 7 on
``s_axil_araddr[11:2]``, and an ``AO21`` (or ``OR2`` for bit 16) in front of
the D pin of each of ``rdata_q[16:0]``, which ORs the new value into the
read mux's output. In the released netlists of both steppings
``rdata_q`` is enabled by a clock gate on the read handshake, its D pins
carry the read mux's output at true polarity, and it has no reset, so the
OR cannot change a held response. Word 7 reads 0 in every bit and word 6
in bit 16, so the OR leaves every other read as it was. The equivalence
check of each stepping proves it.

Besides the 17 D nets that it cuts, the netlist reads existing nets only at
flop outputs and ports: the QN pins of ``west_valid_q``, ``west_last_q`` and
``west_rows_q[10:0]``, each through a small buffer placed next to the flop so
that the load bus to the slices sees only that buffer's pin, the core reset
stage that feeds the load distributor (``load_reset_n``),
``s_axil_araddr`` after its port buffers, a ``scan_en`` buffer and a scan
link. The cells and these hookups, found by instance and pin name, are the
same in both steppings. The plan allows 26 flops and up to 400 cells in
all, repair cells included. It allowed 300 until the first layout of the
change on A, whose repair added 112 cells (hold cells on the scan links
between leaves and on the count's path to the read flops, and buffers on
the nets that span the 200 um between the west stage's row flops and the
read flops) to the 227 of the netlist.

Placement, clocks and routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The spine west of the centre is about 75% fill between the slice rows. The
check and count logic go into fill sites next to the west stage's beat
registers and the load distributor, and the read-path cells next to
``rdata_q``. Each new cell takes the free site nearest to the pins it
connects, and only fill cells where a new cell goes are removed. No placed
cell moves.

The new flops join existing leaf nets of the ``clk`` tree beside them,
taken from the ungated leaves nearest to each flop, at most four new sinks
to a leaf, and only leaves whose own sinks keep at least 15 ps of hold slack
at FF before the change. No clock buffer is added, moved or resized. A leaf
that gains sinks gets slightly later, and the run record gives the worst
slack of every changed leaf's sinks before and after.

The new and changed nets are routed incrementally. Timing repair may resize
and buffer only the ECO's cells and the nets that they touch. Hold is
repaired with the same 10 ps margin on paths from the inputs as the top's
own repair stages use, because flat timing counts port budgets from a
slightly earlier mean. The paths of both modes are judged, the scan links
that the change cuts and makes included. The paths that
the change makes are: the west stage's flops to ``left_q``, ``open_q`` and
``count_q`` (one ``clk`` period, about 250 um from the west stage's row
registers), ``count_q`` to ``rdata_q`` (one ``clk`` period), and
``s_axil_araddr`` to ``rdata_q`` through the word decoders (half the
``reg_clk`` period after the input budget, and hold from a port, which needs
delay cells as the existing read mux has).

Scan
^^^^

The 26 new flops form one segment, stitched by location and inserted into
the ``clk`` chain of the top level (chains 16 to 21) whose link lies
nearest. The segment adds 26 inversions, an even number, so the chain keeps
its polarity and grows by 26 flops. Their scan enable comes from an existing
``scan_en`` buffer nearby. ``make check-scan-top-eco1-a`` and ``-b`` shift
through every chain of the changed netlists.

Sign-off and records
^^^^^^^^^^^^^^^^^^^^

Each stepping's changed top has its own sign-off configuration with the top
level's limits, a frozen check against the released final layout (pins, pin
order, outline, placement and clock tree, with the new flops and the
removed fill listed by name and reason), and goals for the cells added,
moved and removed. The equivalence check compares the final netlist with
the synthesis of the patched RTL.


Slice change
^^^^^^^^^^^^

Release 1.3 adds one change inside the slice to ECO 1, at revision 1 of
both steppings. A batch of fewer than ``ceil(R / 16)`` beats leaves words
of the identity vector unwritten, and a word that holds a valid slot after
an empty one (a hole) stops the issue window for ever (*Fluting-SVR
interface*, Load stream). The window appends a word behind its valid
entries and issues the leading run, so an empty entry at the head is never
issued or shifted out.

The window now takes a slot of the word that it reads as valid only when
every slot below it in the word is valid too. In ``svr_slice_issue``,
``incoming_valid[s]`` becomes ``arrive_real_q`` and the AND of the valid bits
(bit 15) of slots 0 to ``s``. A word that the slice wrote has no hole, so
nothing changes for it. In a word with a hole the rows after the hole are
dropped, and the pass goes on. The result drain still reads the word as it
is, so a short batch's result beats can name rows that were never loaded.
The change is a patch in ``eco/`` on ``svr_slice_issue.sv``, applied with
ECO 1's top patch to A's sources, and to B's after B's patches. B's issue
unit is A's file unchanged.

The AND of slots 0 to ``s`` sits between the vector read select and the
window's word and spare registers (``word_valid_q``, ``spare_valid_q``). In
the released netlists the read select is one ``AO32`` for each slot, whose
output feeds the drain's ``next_valid_q`` and ``head_valid_q`` and the
window. For some slots the window takes the select's output through a
``NAND2`` with ``arrive_real_q``, for others through an inverter that it
shares with the drain. These paths have at least 421.9 ps of setup slack
at SS in A's released slice and 401.4 ps in B's, against 48.8 ps and
50.7 ps for the whole slice, and at least 106.6 ps and 80.0 ps of hold slack
at FF (run record *Slice ECO paths*, read on runs c5 and B-s2). The change
adds two gate levels, far less than that margin, and only adds to hold. The
run record of the change gives the setup and hold of every register that
the selects feed, before and after.

The netlist change is written by hand in ASAP7 cells for each stepping
(``eco/eco1-slice-a-netlist.v``, ``eco/eco1-slice-b-netlist.v``), because
the window takes some slots at the other polarity and the two steppings
differ there. A first level forms the AND of each group of four slots
(``AND4x2`` for groups 0 and 1, which feed up to 12 gates, ``AND4x1`` for
group 2) and the runs inside groups 1 to 3 (``AND2x2`` to ``AND4x1``), and
gives slots 1 to 3 directly. A second level joins the groups below a slot
with the run in its own group (``AND2x2`` to ``AND4x1``). A slot whose
window load takes the inverse gets the ``NAND`` of the same inputs
(``NAND2x1``, ``NAND3x1``, ``NAND4xp75``), beside the true group output that
later slots need. That is 25 cells in each stepping, and any buffer that
repair adds comes on top of the two levels.

The window's loads of a select move to the new outputs, and the drain's
loads stay. The layout stage finds them by tracing the fan-out of each
select's output to the registers that it reaches. A load that reaches only
the window moves at true polarity, and an inverter whose loads reach both
units is traced through, its window loads moving at the inverse. Any other
load that reaches both units stops the stage, and so does a new net without
exactly one driver, which catches a netlist written for the wrong
polarity.

The change is made on each released slice's final database (runs c5 and
B-s2) in a stage of its own. Each new cell goes into the fill sites nearest
to the pins that it connects, which lie between the vector macros' read
pins and the window's registers. Only fill is removed where a new cell
goes. No cell moves, no register is added, and the clock tree is not
touched. The new and changed nets are routed incrementally, and timing
repair may size and buffer only the new cells and their nets. The plan
allows 60 added cells a stepping, repair included. If the frozen placement
could not meet the slice's limits, the change would move onto the
registered word. That is other RTL, in the window's own loop, and would need
its own patch, proof, equivalence check and timing. Re-placing inside the
released floorplan would be the last resort, and the frozen check would
then keep only outline, pins and pin order.

The changed slice keeps its outline, pins, pin order and every port's
timing arcs, so the changed tops take it as they took the released one.
ECO 1's top stage runs again on the released top with the changed slice's
abstract and timing views, and the top's GDS merge takes the changed
slice's GDS. The flat timing of each changed cluster reads the changed
slice's netlist and parasitics in all eight places. The top's placement and
routing do not depend on the slice's inside, so any change in the top's
ECO stage comes from the slice's timing views. Configurations
``slice-a-eco1`` and ``slice-b-eco1`` sign off the changed slices with
a frozen check against the released final layout, and their equivalence
check compares the final netlist with the synthesis of the patched RTL.

Verification
^^^^^^^^^^^^

The bench gains the malformed batches as a patch of its own, and the model
counts them. Every well-formed batch is still scored against the model. The
cases are:

- batches one beat short and one beat long, ``R`` = 0 sent as two beats,
  and ``R`` = 1,024 sent as 255 and as 257 beats;
- a malformed batch between well-formed ones, followed by a batch to the
  same slice and by one to the next slice;
- a core reset inside a malformed batch, and a register reset alone with a
  count that is not 0, each at its minimum length;
- reads of ``LOAD_ERRORS`` at the counting edge and in the first
  ``reg_clk`` cycle after each reset ends, and of ``CONFIG``;
- reads around the counting edge with ``ld_last`` accepted in each phase of
  ``reg_clk``, and in the idle gap after a malformed batch;
- four single-beat malformed batches back to back, counted on consecutive
  edges;
- ``ld_rows`` at 0, 1, 7 to 9, 16, 17, 1,016, 1,017, 1,023 to 1,025, 1,032
  and 2,047, each sent well-formed, one beat short, one beat long and as a
  single beat with ``ld_last``, also right after a malformed batch;
- overruns of one, two and more than 512 beats;
- beats held by the sender while ``ld_ready`` is 0 (a copy after a commit, a
  register reset inside a batch, a busy slice) and ``ld_valid`` bubbles;
- ``rst_n`` falling at each cycle around a malformed batch's ``ld_last``;
- a continuation after a core reset whose ``ld_rows`` gives its beat count
  and one whose does not;
- ``LOAD_ERRORS`` read as 0 at the end of every run without malformed
  batches;
- the wrap from 0xFFFF to 0, by test or by proof.

The bench also runs on each stepping's final netlist (the sign-off's gate
simulation). The mutant and coverage checks are run on the changed top of
both steppings, and each surviving mutant gets a test or a proof.

Low-power build of stepping B
-----------------------------

Release 1.4 builds stepping B at revision 1 a second time, from its RTL,
for power. The build is called B-LP and is signed off as ``slice-b-lp`` and
``top-b-lp``. It is B with ECO 1 as seen from outside: the same ports,
register map, ``ID`` and ``CONFIG`` (revision 1), the same result beats and
the same load and pass cycle counts. It runs the bench runs of
``top-b-eco1`` and ``slice-b-eco1`` unchanged, and its power comes from the
same workload run and window. A, B as released and both ECO 1 builds stay
as they are. The targets are 10% below release 1.3's B at revision 1: at
most 50.3 mW for the slice and 418.8 mW for the top.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The tables come from release 1.3's sign-off runs of ``slice-b-eco1`` and
``top-b-eco1`` (commit aa1e5dd), split by ``scripts/power_breakdown.py``
from each run's instance power and workload activity. Cells with a name of
the RTL go to their unit. A cell that synthesis or repair named goes to the
unit of the first named cells in its fan-out, and repair, port and hold
buffers keep rows of their own. Power rests on typical-only memory views
and the stated macro powers, so every figure is an estimate.

Slice, 55.94 mW, by kind (mW):

.. list-table::
   :header-rows: 1

   * - kind
     - internal
     - switching
     - leakage
     - total
     - share
   * - memories (view)
     - 30.27
     - 0.05
     - 1.29
     - 31.61
     - 56.5%
   * - memories (stated, 1.5 and 2.5 mW a macro)
     -
     -
     -
     - 17.00
     - 30.4%
   * - sequential
     - 2.70
     - 0.16
     - 0.01
     - 2.87
     - 5.1%
   * - clock network
     - 1.21
     - 1.60
     - 0.01
     - 2.83
     - 5.1%
   * - port buffers
     - 0.13
     - 0.73
     - 0.00
     - 0.86
     - 1.5%
   * - logic
     - 0.12
     - 0.33
     - 0.01
     - 0.47
     - 0.8%
   * - repair buffers
     - 0.05
     - 0.23
     - 0.01
     - 0.29
     - 0.5%
   * - hold buffers
     - 0.01
     - 0.02
     - 0.00
     - 0.03
     - 0.1%

By unit, the bank memories take 25.26 mW, the vector memories 6.35 mW,
the clock tree 2.83 mW, the issue window 1.26 mW, the port buffers
0.86 mW, the crossbar (stage X) 0.48 mW, the drain 0.38 mW, the bank read
path (stage R) 0.36 mW, the loader 0.30 mW, the compactor 0.22 mW, the
vector path's registers 0.10 mW, the sequencer 0.08 mW and the lanes
0.05 mW. Of the clock tree, the leaf buffers take 1.69 mW, the roots of
the gated branches 0.30 mW, the memory branch 0.28 mW, the 326 clock gates
0.24 mW and the upper levels 0.30 mW.

Nearly all of a memory's view power is its clock pin: 1.345 pJ on each
edge, enabled or not, which is 3.03 mW a macro at 1.125 GHz. The ten
clock pins take 30.26 mW, 54% of the slice. Under the workload a bank is
enabled in 26.4% to 27.0% of cycles (loads and pass reads), and the vector
memories in 10.3% and 6.9%.

Registers that are clocked while they hold their value are few, because
the wide groups are behind clock gates already. Counting a register whose
clock runs every cycle and whose output changes on fewer than one edge in
a hundred, the issue window has 124 of 951 (0.17 mW), the sequencer 51
(0.07 mW), the drain 29 (0.04 mW) and the rest 29 (0.04 mW), 0.32 mW in
all. Data that is thrown away costs little too. The lanes' values and the
bank halves are loaded only for a valid lane and a bank that was read, so
empty slots and loads do not reach the lanes (0.05 mW). The one waste of
cells is in the vector words: bits 14 to 10 of each slot are written as 0
and never read, and their 160 memory pins each take a tie cell.

Top, 465.35 mW: the eight slices 447.55 mW (their own runs), and the top's
own cells 17.80 mW. By kind, the top's cells are port and load-stream
buffers 6.41 mW, registers 5.13 mW, clock network 4.40 mW, logic 1.47 mW
and hold and repair buffers 0.39 mW. By unit, the load distributor with
the repeaters that feed it takes 5.85 mW, the repeaters on the slices'
load buses 4.17 mW, the clock tree 4.40 mW, the program distributor
1.47 mW, the reorder unit 1.15 mW and the result merge 0.60 mW. The
program's and the reorder unit's registers are clocked while they hold
(1,039 of 1,044 and 788 of 1,462, 2.5 mW).

Measures
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - measure
     - expected saving
     - area at placement
     - critical paths
     - taken
   * - M1: each memory's clock through a clock gate opened by its enable
     - 23.3 mW a slice (17.7 banks, 5.5 vector), 186 mW at the top
     - +10 ``ICGx1``, +2.6 um2
     - the gate's enable is the memory's enable, a register or one ``OR2``
       behind one, with hundreds of ps to spare; the gates stand on the
       memory branch, which is balanced again
     - yes
   * - M2: the memory branch drives the gates, and each gate its memory
       through a buffer that runs only on enabled edges
     - the branch's last level toggles at the enable rate (part of
       0.28 mW)
     - none (clock tree cells)
     - memory clock lead kept at about 35 ps at FF
     - yes
   * - M3: bits 14 to 10 of each vector slot repeat row bits 4 to 0
     - none (adds under 0.01 mW on the memories' write pins)
     - -160 tie cells, -7.0 um2
     - none, the row bits already drive those memories
     - yes
   * - gate the issue window's holding registers
     - at most 0.17 mW
     - gates and enables, more than the margin allows
     - enables on the window's loop
     - no
   * - gate the top's program and reorder registers
     - at most 2.5 mW (0.5% of the top)
     - top rebuilt from RTL
     - none
     - no
   * - threshold voltage swap towards LVT
     - under 0.04 mW (all standard-cell leakage at TT)
     - none
     - every path
     - no

M1 is the measure. On an edge without enable a memory stores nothing, and
its read data is unknown in the model until the next enabled read. The
design reads a memory's data only in the cycle after an enabled read (see
Memories), so an edge that the gate holds back changes nothing that is
read, and the read data simply holds. With ``scan_en`` high the gates pass every
edge, as every clock gate of the design does. The gate sits in the memory
wrapper (``svr_bank_ram``, ``svr_vector_ram``), so each memory keeps its own
enable and wrapper, and ``svr_slice_vector_port`` gains the ``scan_en``
input for its two wrappers.

The slice has no cell area to spare. Release 1.1's slice of B (run B-s2)
used 2,910.5 of the 2,917.7 um2 that 48% allows at placement, and B at
revision 1 synthesized from its RTL placed at 2,911.0 um2 in the committed
flow (47.9%, trial B-r1). M1 adds 2.6 um2 and M3 takes 7.0 um2 out,
-4.4 um2 in the synthesized netlist. Placement's timing-driven repair adds
between 160 and 172 um2 to these netlists (B-r1, B-LP and a first B-LP
trial without M3 that placed at 2,925.2 um2, 48.1%), which is more than
the margin, so the own size check on the placed design decides. B-LP
placed at 2,917.6 um2 (48.0%). A miss would be listed in the pending items
with its figure, and the measures would not be dropped for it.

Flow
^^^^

B-LP is laid out whole from its RTL in A's floorplan, with the committed
scripts into folders of its own (``build/lp``). The outline, pins, pin
order and memory placement are A's, by the same floorplan script. At the
clock tree stage, a memory whose clock pin is driven by a gate has its gate
moved next to that pin, and the gate's clock input, not the memory's,
joins the memory branch. An ``ICGx1`` alone gives 66 ps of delay at FF and
187 ps of transition at TT into a memory's 25 fF pin, so each gate drives
its memory through a ``BUFx12f`` beside it. The gates' inputs are a tenth
of a memory pin, so the hub drives the ten gates directly, where it drove
a buffer for each facing pair of banks and each vector memory. The lead
loop still measures at the memory pins, behind the gates, and keeps them
about 35 ps ahead of the mean register arrival at FF. Sizing
and threshold voltage stay with the committed flow (LVT first, SLVT where
repair needs it, well under 25%).

The top is laid out whole from B's RTL at revision 1, on B-LP's slice
views, with the committed top flow (release 1.1's B top and ECO 1's top
change). The plan first took revision 1's routed top with a repair
confined to the slices' pins, since the abstract LEF is A's and the top's
own cells are 3.8% of its power. The slice's clock latency moves with its
tree, though (ER-26): B-LP's register tree came out 24 ps later at FF and
about 45 ps later at SS than B's, which a frozen top tree cannot meet. The
top's own tree then balances against the new latency. The balance of
``reg_clk`` against ``clk``, which run B-t3 showed to move differently at SS
and FF when closed by delay buffers, is judged at both corners by sign-off
and by the flat timing check. Both pass, but B-LP's gap scales less between
the corners than B's, and the committed balance leaves ``reg_clk`` 20 ps
late at SS and 22 ps early at FF (run record *B-LP: power of stepping B at
revision 1*). That stays open.

Verification and sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^

B-LP's slice and top run exactly the bench runs of ``slice-b-eco1`` and
``top-b-eco1``, on RTL and on the final netlists, from the same sources
with one more patch (``eco/lp-slice.patch``, applied after B's and
ECO 1's). Configurations ``slice-b-lp`` and ``top-b-lp`` include the locked
limits, keep the frozen check of outline, pins and pin order against A's
final layouts at both levels, and carry the power targets as goals
(``power_mw`` at most 50.3 mW and 418.8 mW). Sign-off proves the memory
gates, as every clock gate, and the equivalence check compares each final
netlist with the synthesis of the patched RTL.

The project's own checks run on B-LP as on the other builds: the scan
shift through every chain, the four-state reset simulation, flat timing
across the hierarchy in both modes at SS and FF, and the size check
(cells, utilization at placement, SLVT share, clock delays and
port-register skew). A gate held closed on an enabled edge would lose a
load or a read, which the bench scores against the model. A gate held
open changes no result, only power, so a check of its own reads sign-off's
workload activity and holds each memory's clock pin to the cycles in which
its enable is high, within 1% of the clock rate. The revision 1 proofs
(vector prefix, identity words, issue progress) run on B-LP's sources, the
identity words with bits 14 to 10 repeating the row bits.

ECO 2
-----

ECO 2 mends the load writer, so that a batch of more than 256 beats keeps
every row that it sent (Load writer and result drain). It is made
on the routed slice of every build that takes it: A and B at revision 1
(ECO 1's slices) and B-LP's slice. Each top keeps its layout and takes the
changed slice. The revision 0 builds of both steppings stay as released and
keep the fault as a known issue, as do the revision 1 and B-LP builds of
releases 1.3 and 1.4. ``CONFIG`` does not change, so software cannot tell a
build with ECO 2 from one without.

RTL
^^^

``eco/eco2-slice.patch`` applies after ECO 1's patches, and after B's and
B-LP's where they apply. The load writer gains one flop, ``full_q``. A taken
beat that is not the last sets it when the beat count reads 255, the last
beat clears it, and the core reset clears it. Every taken beat still drives
the banks' enables and addresses (``bank_select``), but only a beat taken
while ``full_q`` is 0 writes them (``bank_write``). The identity vector is
left as it was, so beat ``256 + n`` of a longer batch, for ``n`` below
``ceil(R / 16)``, writes identity word ``n`` again with its own value.
Synthesis clocks ``full_q`` from the clock gate that it infers for the beat
count, which opens on a taken beat or the reset, so the next state is
``~reset & ~last & (full | count == 255)`` with no hold term.

Netlist change
^^^^^^^^^^^^^^

``eco/eco2-slice-netlist.v`` holds 15 cells, the same in every build: the
flop as an ``SDFH`` scan flop under the name that synthesis gives it, two
``NOR4`` on the beat count's ``QN`` pins, two ``NAND2``, an ``AND3`` with the
last beat's flop and the low-active reset, a buffer on the flag, and an
``AND2`` in front of each bank's ``we_in`` that gates the existing write
enable with the flag. The hookups are found by instance and pin name. The
reset is taken from the leaf of the slice's reset tree that is nearest the
last beat's flop and has the low-active polarity. The flop joins the clock
net of the beat count, behind its clock gate, and is placed among that
net's sinks, because in B the gate drives its flops without a buffer.

The cells go into fill next to the pins that they reach, the changed nets
are routed incrementally, and timing repair may touch only the new cells
and nets. The paths that the change makes or lengthens are the beat count
to ``full_q`` and ``full_q`` to the eight write enables (one ``clk`` period
each), and the existing write enable, which passes one more gate. The flop
joins the scan chain in front of the nearest scan flop on its clock net,
with that flop's scan enable, so that chain grows by one flop and its
polarity flips. The scan check traces the chains from the netlist.

Sign-off
^^^^^^^^

Each changed slice has its own configuration (``slice-a-eco2``,
``slice-b-eco2``, ``slice-b-lp-eco2``) with the slice limits and a frozen
check against the layout that ECO 2 starts from: pins, pin order, outline,
placement and clock tree, with ``full_q`` listed. The goals allow 30 cells
added and none moved, removed or resized, and B-LP keeps its power goal.
Each top (``top-a-eco2``, ``top-b-eco2``, ``top-b-lp-eco2``) is the top's
final layout with the changed slice's abstract, views and GDS, and keeps
the frozen check and cell goals of that layout (ECO 1's against the
released top, B-LP's against A's top). The abstract of each changed slice
equals the one it replaces (``make check-eco2-slice-views``). The
equivalence check compares each final netlist with the synthesis of the
patched RTL. The bench gains a case, ``long_batches``
(``eco/eco2-bench.patch``), which sends a batch of 1,024 rows as 264 beats
and one of 1,000 rows as 258 beats, each followed by well-formed batches,
and scores every row that they sent. It runs in the changed builds' bench runs, and ``make
check-long-batches-selftest`` shows it failing on the builds without the
mend (run record *ECO 2: the load writer on the revision 1 and B-LP
slices*).

