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
     - 24,000 (26,000 with B)
     - 8 ``fakeram_256x64``, 2 ``fakeram7_64x256``
   * - top
     - ``svr_top``
     - 1
     - 14,000
     - the eight slices

The slice is a hardened partition with one abstract. Copies 0 to 3 are placed
R0 in the north row and copies 4 to 7 MX in the south row, so that every
slice has its pins on the spine.

The whole cluster holds 8 x 24,000 + 14,000 = 206,000 cells (222,000 with
B), counted as placed with the clock tree and hold repair.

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

The load writer registers the load bus at the slice port. Beat ``n`` of the
batch is written at address ``n`` of all eight banks. For each ``n`` below
``ceil(R / 16)`` the identity word ``n`` (rows ``16n`` to ``16n + 15``, valid
where the row is below ``R``) is registered at vector macro 0 in the same
cycle and written at address ``n`` in the next. The first pass starts in the cycle after the last beat has
been written.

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
reset on the same edge as the slices. A core reset acts from its pin on the
fifth ``clk`` edge at the latest, and the minimum low time of 4 cycles keeps
every core flop in reset for at least one edge. The ``ld_ready`` flop is the
exception: it takes the synchronizer's output, so it is low from the third
edge, before a reset of minimum length can end. Otherwise a beat offered as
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
We plan 24,000 cells at about 0.14 um2 each, about 3,300 um2, and start at
44% utilization. Utilization here is the standard-cell area, without taps,
fill and decap, over the core less the macro footprints, on the placed design
before the clock tree. That gives a core of 8,730 + 3,300 / 0.44 = 16,230
um2, about 105 um along the spine and 158 um deep (1.5:1). Stepping B adds
about 8% of slice logic and must fit the same outline at 48%.

The far half of the slice holds the eight banks in two rows of four. The
banks stand in facing pairs, one mirrored (MY) and one not (R0), so that the
pins of a pair, all on the macros' left edges on M4, share one vertical
channel. The crossbar and the lanes sit between the two pairs, at the centre
of the array, where every bank's read data is within about 45 um. The near
half holds the two vector macros, facing each other across the issue unit and
the compactor, and the load and result port registers line the pin edge. Every
pin is on the bottom edge, which faces the spine in both rows because the
south row is mirrored about the x axis.

The lane region is kept below full density, because stepping B adds its
IN-list compare there without any change of outline.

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
must fit these outlines, with the same pins in the same places.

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

