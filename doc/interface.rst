Fluting-SVR interface
=====================

Fluting-SVR is seen from outside through four groups of top-level ports: the
load stream, the result stream, the AXI4-Lite register port and the clock,
reset and test pins. This document gives everything that a user or a
testbench can observe at those ports, and the ports of the slice partition,
which the top level drives. Rows, beats and cycles are counted from 0.

Top-level ports (``svr_top``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz (889 ps)
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 562.5 MHz, rising edges on every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, asserted asynchronously
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - register reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - scan chain outputs
   * - ``ld_valid``
     - in
     - 1
     - clk
     - load beat valid
   * - ``ld_ready``
     - out
     - 1
     - clk
     - load beat accepted at this edge if ``ld_valid`` is also 1
   * - ``ld_data``
     - in
     - 512
     - clk
     - load beat, eight 64-bit lanes
   * - ``ld_last``
     - in
     - 1
     - clk
     - last beat of a batch
   * - ``ld_rows``
     - in
     - 11
     - clk
     - rows in the batch, read on the first beat only
   * - ``res_valid``
     - out
     - 1
     - clk
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - result beat accepted at this edge if ``res_valid`` is also 1
   * - ``res_data``
     - out
     - 128
     - clk
     - result beat, eight 16-bit slots
   * - ``res_last``
     - out
     - 1
     - clk
     - last beat of a batch
   * - ``s_axil_awaddr``
     - in
     - 12
     - reg_clk
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - reg_clk
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - reg_clk
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - reg_clk
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - reg_clk
     - write response, always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - reg_clk
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - reg_clk
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - reg_clk
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - reg_clk
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - reg_clk
     - read response, always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - reg_clk
     - read data handshake

The load stream enters at the west edge, the result stream leaves at the east
edge, the AXI4-Lite port is on the north edge and the clock, reset and scan
pins are on the south edge.

Scan chains 0 to 7 of the top-level ports run through chain 0 to 7 of
slices 0, 1, 2 and 3 in that order, and chains 8 to 15 through chains 0 to 7
of slices 4, 5, 6 and 7. Chains 16 to 21 hold the top level's core flops and
chains 22 and 23 its register-clock flops.

Load stream
-----------

The load stream is a valid/ready stream. A beat is transferred at a rising
``clk`` edge where ``ld_valid`` and ``ld_ready`` are both 1. Once ``ld_valid``
is 1 the sender holds the beat until it is transferred.

A batch holds ``R`` rows of four 32-bit columns, where ``R`` is
``min(ld_rows, 1024)`` taken from the first beat. It is sent as
``2 * ceil(R / 8)`` beats (one beat when ``R`` is 0), with ``ld_last`` on the
last. Beat ``n`` of a batch carries, in 64-bit lane ``b``
(``ld_data[64*b+63 : 64*b]``), row ``8 * (n >> 1) + b``. Bits 31 to 0 of the
lane hold column ``2 * (n & 1)`` and bits 63 to 32 hold column
``2 * (n & 1) + 1``. Lanes that carry a row at or above ``R`` are ignored.
For example, a batch of 13 rows is four beats. Beat 2 carries columns 0 and
1 of rows 8 to 15, and rows 13 to 15 are ignored.

A batch of another beat count is a protocol error. The batch still ends at
``ld_last``, and rows that were not sent take undefined values. A batch of
more than 256 beats keeps every row that it sent in builds with ECO 2. In
the builds without it (revision 0 of both steppings, and the revision 1 and
B-LP builds of releases 1.3 and 1.4) beat ``256 + k`` of such a batch is
written over the rows of beat ``k``, so the batch loses its first rows. The
two cannot be told apart by any register (*Fluting-SVR integration*,
ECO 2).

At revision 1 (ECO 1, ``CONFIG[19:16]`` = 1) a short batch behaves the
same. Its passes read words of the identity vector that the batch did not
write, and each word counts up to its first empty slot. The batch ends at
``ld_last``, its result beats can name rows that were never loaded, and the
slice takes its next batch. For any memory contents, the issue window
signals the end of a pass over ``S`` words (1 to 64) at most ``16 * S + 16``
cycles after the pass starts, which is 1,040 cycles for 64 words, because a
word holds at most 16 rows and at least one row is issued in each cycle that
has one. The pass then ends as any pass does. The bound is proved for the
issue window of both steppings (*Fluting-SVR verification*, Slice change).

The released parts (revision 0) of both steppings fall short of this for a
batch of fewer than ``ceil(R / 16)`` beats, under about a quarter of its
count (a single beat with ``ld_rows`` above 16, for example). Beat ``n``
also writes word ``n`` of the identity selection vector, and the batch's
first pass reads ``ceil(R / 16)`` words of it. A word that nothing has
written since power-up can hold a pattern on which the slice's issue window
waits for ever. That slice then sends no more results, and the load stream
stops when that slice's turn comes. A batch one beat short, or long, never
stalls.

On those parts a core reset clears the stall but leaves the memory as it
was, so a later short batch can stall again. Every word that the slice
writes is safe (a run of valid slots from slot 0, proved for both steppings
from any power-up state), and the words are never cleared. One whole batch
of 1,024 rows sent to each of the eight slices after power-up (eight
batches, whose results are discarded) therefore prevents the stall for
good, across core resets (*Fluting-SVR verification*, ECO 1). Where the
chip does not do this, software that sees the load stream stop should apply
a core reset.

``ld_ready`` comes from a flop. Within a batch it stays 1. Before the first
beat of a batch it is 1 only when the slice that the batch goes to is idle and
holds the current program. The resets take it to 0 as they reach the load
distributor:

- a core reset at the third ``clk`` edge counted from the first that
  samples ``rst_n`` low (its synchronizer's output), before a reset of
  minimum length ends, until the program has been copied into every slice
  after the reset ends;
- a register reset at the first ``clk`` edge after its synchronizer has
  passed it (the second ``reg_clk`` edge counted from the first that samples
  ``reg_rst_n`` low), until the synchronizer passes the release, even within
  a batch.

The first edge that samples a reset pin low is the first or the second edge
after the pin falls, because a fall inside the first synchronizer flop's
setup or hold window can be missed by the first. Edge counts from a reset
pin in this document start at that edge.

A beat accepted at any of the first three ``clk`` edges counted from the
first that samples ``rst_n`` low belongs to a batch that the reset drops. The
third is the edge at which ``ld_ready`` goes to 0, so a beat can still be
accepted there.

Batch ``k`` after a core reset goes to slice ``k mod 8``. The stream waits
while that slice is busy, even if another slice is idle. A first beat that
waits for its slice is taken at the latest at the edge that takes the last
result beat of the slice's batch before it, unless a table copy is due.

Result stream
-------------

The result stream is a valid/ready stream with the same transfer rule. A
result beat has eight 16-bit slots, slot ``s`` in ``res_data[16*s+15 : 16*s]``.
A valid slot reads ``{1'b1, 2'b00, slice[2:0], row[9:0]}``, an empty slot is
``16'h0000``.

Each batch gives ``max(1, ceil(S / 8))`` beats, where ``S`` is the number of
surviving rows. Surviving rows of a well-formed batch fill the slots in row
order from slot 0 of the first beat, so only the last beat can have empty
slots. The beats of a short batch at revision 1 (see Load stream) can name
rows in any order and more than once, and under the empty program, which
sends the identity vector as it stands, can have empty slots between valid
ones. Their number and ``res_last`` follow the same rule. ``res_last`` is 1 on
the last beat of each batch. A batch without survivors gives one beat with
eight empty slots and ``res_last`` = 1. Batches leave in the order in which
they were loaded.

``res_valid``, ``res_data`` and ``res_last`` come straight from flops.
``res_ready`` may change late in the cycle (the projection engine decides it
from its own FIFO fill), and a beat that is not accepted stays on the port.

Predicates
----------

A program holds up to eight predicates, numbered 0 to 7 by their register
slot. An enabled predicate ``p`` passes a row when its column value ``v``
meets ``low(p) <= v <= high(p)``, compared as unsigned or as two's complement
numbers by the predicate's signed bit. A predicate with ``low > high`` passes
no row. A row survives a batch when every enabled predicate passes it, so the
rows that leave do not depend on the order in which the predicates run. A
program with no enabled predicate passes every row.

Predicates run one pass each, on the survivors of the pass before, in the
current order. The order starts as the enabled predicates by rising index,
and the reorder unit changes it (see below). The order only changes the
per-predicate counts and the time a batch takes.

Pass timing
-----------

A slice runs one pass for each enabled predicate of a batch, in the order it
holds, and then sends the batch's result beats. This section holds for
well-formed batches. A short batch at revision 1 reads words that can hold
any rows in any banks, so its passes follow only the bound given under Load
stream. The input of a pass is the
rows of the batch that passed every earlier pass, in row order, and the
first pass reads every row. So the input of a pass, and its time, depend
only on the set of predicates that ran before it, not on their order.

A pass issues its input to the lanes in groups, one group per cycle. Each
group is the longest leading run of the rows not yet issued whose banks
(``row[2:0]``) all differ, up to ``LANES`` rows (``CONFIG[3:0]``, 8). A pass
whose input gives ``G`` groups takes exactly ``max(G, 1) + 9`` cycles, from
its first vector read to the next pass's first read, or to the start of the
result drain after the last pass. The slice reads the vector far enough
ahead that no group is ever cut short for want of rows: not at the start of
a pass, at a word boundary or at a last partial word, and not on the
identity vector of the load or on a compacted vector of a later pass. A pass
over no rows takes 10 cycles, as a pass over one row does.

For example, a pass over rows 0 to 7, 9, 12, 17, 20 and 26 issues three
groups. The first takes rows 0 to 7, eight rows in eight banks. The second
takes rows 9 and 12 (banks 1 and 4) and stops before row 17, which is in
bank 1 again. The third takes rows 17, 20 and 26 (banks 1, 4 and 2). The
pass takes 3 + 9 = 12 cycles.

.. list-table::
   :header-rows: 1

   * - input of a pass
     - groups
     - cycles
   * - no row, or one row
     - 0 or 1
     - 10
   * - the example above
     - 3
     - 12
   * - 1,024 rows, the first pass of a full batch
     - 128
     - 137
   * - the 128 rows of one bank
     - 128
     - 137

With eight lanes a group never starts twice in one block of eight rows
(``row[9:3]``), because it runs at least to the end of the block in which it
starts. An input of ``n`` rows therefore gives between ``ceil(n / 8)`` and
``min(n, 128)`` groups, and no pass takes more than 137 cycles.

The first result beat of a batch can be taken at the earliest ``L`` cycles
plus the sum of the batch's pass times after the edge that takes its last
load beat:

.. list-table::
   :header-rows: 1

   * - slices
     - ``L``
     - ``L`` when no row survives
   * - 0, 1, 4, 5
     - 11
     - 8
   * - 2, 3, 6, 7
     - 12
     - 9

Slices 2, 3, 6 and 7 take the load bus from the spine's midpoint register,
one cycle later. A batch without survivors sends its empty beat 3 cycles
sooner, because its slice reads no vector for it. A batch of the empty
program runs no pass. For example, a one-row batch on slice 0 under two
predicates that pass its row gives its result beat 11 + 10 + 10 = 31 cycles
after its load beat.

The beat comes at exactly that time unless that time is less than 4 cycles
after the edge that takes the last beat of the batch loaded before it. It
then comes at most 4 cycles after that edge. ``res_ready`` delays a batch only in this way,
because the result merge holds only the beats of the batches ahead of it.

A commit or a core reset sets the order to the enabled predicates by rising
index, and the reorder unit changes it only after 16 batches of the new
program have been counted. So each of the first 16 batches that start after
the write to ``COMMIT``, or after a core reset, runs that order if it runs
the committed program, and its time follows from it. A later batch runs an
order that the sorts chose, and the sum of its pass times lies between the
least and the most over all orders of the enabled predicates. The passes of
a batch of ``P`` predicates over ``R`` rows never take more than
``P * (max(min(R, 128), 1) + 9)`` cycles together, 1,096 for eight
predicates over 1,024 rows.

Register map
------------

Registers are 32 bits wide at byte addresses (``s_axil_awaddr`` and
``s_axil_araddr`` bits 1 and 0 are ignored). Reserved bits read 0 and are
ignored on writes. Software must write them as 0, because a later stepping
can give them a meaning. Addresses not listed read 0 and ignore writes. Every
response is OKAY. Byte strobes apply to every writable register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53565241
     - ASCII ``SVRA`` (stepping A)
   * - 0x004
     - ``COMMIT``
     - WO
     - 0
     - write with bit 0 set to commit the program; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] commit pending
   * - 0x00C
     - ``ORDER``
     - RO
     - 0
     - [3k+2:3k] predicate that runs k-th (k = 0 to 7), [27:24] number of
       enabled predicates; fields at and above the count read 0
   * - 0x010
     - ``BATCHES``
     - RO
     - 0
     - batches completed since the core reset, wrapping at 2^32
   * - 0x014
     - ``SORTS``
     - RO
     - 0
     - [15:0] sorts applied since the core reset, wrapping
   * - 0x018
     - ``CONFIG``
     - RO
     - see fields
     - [3:0] lanes per slice, [7:4] slices (8), [11:8] predicates (8),
       [19:16] revision (0; 1 with ECO 1)
   * - 0x01C
     - ``LOAD_ERRORS``
     - RO
     - 0
     - reads 0; with ECO 1, malformed load batches (see ECO 1)
   * - 0x100 + 16p
     - ``PRED_CTRL[p]``
     - RW
     - 0
     - [0] enable, [1] signed, [3:2] column
   * - 0x104 + 16p
     - ``PRED_LOW[p]``
     - RW
     - 0
     - lower bound, inclusive
   * - 0x108 + 16p
     - ``PRED_HIGH[p]``
     - RW
     - 0
     - upper bound, inclusive
   * - 0x10C + 16p
     - ``PRED_COST[p]``
     - RW
     - 0
     - [15:0] cost of one evaluation, any unit
   * - 0x200 to 0x21C
     - ``CODE[i][j]``
     - reserved
     - 0
     - held for the IN-list codes of stepping B (list i at 0x200 + 16i,
       code j at + 4j); reads 0 and ignores writes in stepping A (see
       Stepping B)

``PRED_*`` registers are the shadow program. Writing them changes nothing in
the running design until a commit. Reads return the shadow values.

``ORDER``, ``BATCHES`` and ``SORTS`` are core-clock state and are read as
they stand at the ``reg_clk`` edge that accepts the read address. A batch
counts in ``BATCHES`` once its last result beat has left its slice, so a read
can count a batch whose beats the port has not yet taken, and a read accepted
8 or more ``clk`` cycles after the edge that takes a batch's last beat counts
it.

Read data is offered in the ``reg_clk`` cycle after the edge that accepts the
read address, and a write response in the cycle after the edge that accepts
the later of the write's address and data. A write to ``COMMIT`` is answered
in the cycle after the first ``reg_clk`` edge that follows the core's take,
within 28 ``clk`` cycles of the write (36 in stepping B).

Commit
------

A write to ``COMMIT`` with bit 0 set copies the whole shadow program into the
committed program at the ``reg_clk`` edge that accepts the write. The write
response is held until the core has taken the committed program, which it
does at the first ``clk`` edge when no table copy is running (24 ``clk``
cycles at most). While a commit is pending, ``STATUS[0]`` reads 1 and no
further write is accepted (``s_axil_awready`` and ``s_axil_wready`` stay 0).
Reads go on. Pending starts at the edge that accepts the write and ends one
``reg_clk`` edge after ``s_axil_bvalid`` rises, whether or not the response
has been taken.

When the core takes a commit, in one ``clk`` cycle:

- the active program becomes the committed program;
- the order becomes the enabled predicates by rising index;
- a running sort is abandoned and its result discarded;
- the reorder window restarts with zero counts;
- every slice is marked as holding a stale table and as reporting stale
  counts.

Every batch whose first beat is accepted after the write response of a commit
runs the committed program. A batch whose first beat was accepted before the
core took the commit runs the program that its slice held. A batch accepted
between the two may run either.

Table copy
----------

The program distributor writes the active program, in the current order, into
every slice that is idle and marked stale, all such slices at once. A copy
takes 24 ``clk`` cycles and clears the marks of the slices that it wrote. A
slice being copied takes no first beat. A commit or a new order is applied
only between copies, so a slice never holds a mix of two programs or two
orders.

A copy never starts at the edge where a commit is taken or a new order is
applied. It starts at the next edge, or one edge later when ``ld_ready`` was
offering a first beat to a slice that the mark has just made stale, and it
takes every slice that is idle at that point. A slice that goes idle while a
copy runs is written by the next copy, which starts at the edge after the
running one ends. So when a commit or a new order marks the idle slice that
the next batch goes to, ``ld_ready`` is 0 for at most 26 cycles, unless
another commit or order marks that slice again.

Reorder
-------

The reorder unit adds up, by predicate index, the rows evaluated and the rows
passed that each slice reports for each pass. Reports are added as they
arrive, and a batch counts toward the 16 when its last result beat has left
the slice, so the passes of a batch in flight when the window restarts can
fall into either window. Reports and batch ends of a slice that is marked as
reporting stale counts are left out. That mark is cleared when the slice's
table is next written.

When 16 batches have been counted since the window started, the unit takes a
snapshot of the counts, the costs of the active program and the current
order, restarts the window with zero counts and starts a sort. The sort
orders the enabled predicates by

- class: predicates that evaluated rows and rejected some come first, then
  those that evaluated rows and rejected none, then those that evaluated no
  rows;
- within the first class, by rising ``cost * evaluated / (evaluated - passed)``,
  compared by cross-multiplication without rounding;
- ties, and every predicate of the second and third class, in the order of
  the snapshot.

The result is always a permutation of the enabled predicates. It is applied
as the new order when the sort ends, or at the first edge after that when
no table copy runs, and every slice is then marked as holding a stale table.
The sort ends at most 130 ``clk`` cycles after the edge that takes the 16th
batch's last result beat. A window that fills while a
sort runs starts no sort and its counts are discarded.

For example, with predicate 0 at cost 1 rejecting 50% of its rows and
predicate 1 at cost 1 rejecting 90%, the keys are 2 and 1.11, so the first
sort gives the order 1, 0. Predicate 0 then sees only a tenth of the rows but
still rejects half of them, so its key stays 2 and the order stays.

Resets
------

Each reset is asserted asynchronously at its pin and sampled by two flops of
its own clock domain, for assertion and release alike, so that every flop of
a domain enters and leaves reset on the same edge. The core reset then passes
a registered reset tree into the slices. The top level's core logic takes its
reset from the last stage of that tree, on the same edge as the slices.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 5 ``clk`` cycles
     - slices, load distributor, result merge, active program, order,
       reorder counts, ``BATCHES``, ``SORTS``
     - shadow and committed program, AXI4-Lite port
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - shadow and committed program, AXI4-Lite port, a pending commit
     - everything on ``clk``, including the active program

A core reset alone drops every batch in flight and every result beat not yet
accepted. After it ends, the core takes the committed program as if it had
been committed, copies it into all eight slices, and only then raises
``ld_ready``. The core takes the committed program as it stands at the sixth
``clk`` edge counted from the first that samples ``rst_n`` high, and a first
beat can be taken from the 34th such edge (the 42nd in stepping B).
``res_valid`` is 0 from the core reset's assertion at the top level until a
new batch gives results.

A register reset alone leaves the core running its active program. A commit
that is pending when it starts is either taken by the core at the same edge
or lost. The core never takes a program that is partly cleared, because the
committed program and the commit request leave their flops on the same
``reg_clk`` edge. After both resets together the program is empty, so every
row passes.

No port accepts a transfer while the logic behind it is in reset:
``ld_ready`` falls two edges before the core logic enters reset (see Load
stream), and ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are
0 from the edge at which the register reset leaves its synchronizer.
``s_axil_bvalid`` and ``s_axil_rvalid`` fall one edge later, so a waiting
response can still be taken at the first three ``reg_clk`` edges that sample
``reg_rst_n`` low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write of one address accepted at the same ``reg_clk`` edge
     - the read returns the value before the write
   * - write address and write data arriving in different cycles
     - the write takes effect at the edge that accepts the later of the two
   * - commit taken by the core, a slice's batch boundary and a new order at one ``clk`` edge
     - the commit wins: the sort result is discarded, the order becomes the
       committed program's own, and the slice is marked stale
   * - first beat of a batch and a commit taken at one edge
     - the batch runs the slice's old table, and its counts are not counted
   * - new order and a table copy running
     - the order waits for the end of the copy, then marks every slice stale
   * - window filling while a sort runs
     - no sort is started, and the window's counts are discarded
   * - ``PRED_*`` write while a commit is pending
     - the write waits until the commit has been taken
   * - core reset during a table copy
     - the copy is dropped, and every slice is copied again after the reset
   * - register reset during a pending commit
     - the commit is taken whole or not at all
   * - register reset during an AXI transfer
     - the transfer is dropped without a response

Slice partition ports (``svr_slice``)
-------------------------------------

Every slice input is registered inside the slice, and every slice output
comes from a flop. All pins are on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset tree, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``ld_valid``
     - in
     - 1
     - a beat on the load bus
   * - ``ld_sel``
     - in
     - 1
     - the beat on the load bus is for this slice
   * - ``ld_data``
     - in
     - 512
     - load bus data, as at the top-level port
   * - ``ld_last``
     - in
     - 1
     - last beat of the batch
   * - ``ld_rows``
     - in
     - 11
     - row count, read on the first beat
   * - ``res_valid``
     - out
     - 1
     - result beat, one cycle per beat
   * - ``res_ready``
     - in
     - 1
     - permission to send, see below
   * - ``res_data``
     - out
     - 128
     - result beat, slots ``{valid, 5'b0, row[9:0]}``
   * - ``res_last``
     - out
     - 1
     - last beat of the batch
   * - ``pt_we``
     - in
     - 1
     - predicate table write
   * - ``pt_addr``
     - in
     - 6
     - predicate table word
   * - ``pt_wdata``
     - in
     - 32
     - predicate table data
   * - ``st_valid``
     - out
     - 1
     - one pass report, a one-cycle pulse
   * - ``st_index``
     - out
     - 3
     - program index of the pass's predicate
   * - ``st_evaluated``
     - out
     - 11
     - rows that the pass evaluated
   * - ``st_passed``
     - out
     - 11
     - rows that the pass passed
   * - ``st_done``
     - out
     - 1
     - the batch's last result beat has been sent, a one-cycle pulse

A slice takes a load beat when ``ld_valid`` and ``ld_sel`` are both 1. The
first beat after the slice was idle starts a batch. The top level sends a
batch only to an idle slice and sends each of its beats once.

The result port uses permission instead of a handshake: a beat may appear on
``res_valid`` in cycle ``t + 2`` only if ``res_ready`` was 1 in cycle ``t``,
and the top level takes every beat that appears. ``res_valid`` is high for
exactly one cycle per beat. The slot format leaves bits 12 to 10 at 0, and
the result merge puts the slice number there.

Each valid table entry gives exactly one pass report per batch, even when it
evaluates no rows. Reports of one slice are at least 9 cycles apart.
``st_done`` follows the last report of the batch and the last result beat.

Predicate table
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ``pt_addr``
     - word
     - fields
   * - ``{0, e[2:0], 2'd0}``
     - entry ``e`` control
     - [0] valid, [1] signed, [3:2] column, [6:4] program index
   * - ``{0, e[2:0], 2'd1}``
     - entry ``e`` low bound
     - 32 bits
   * - ``{0, e[2:0], 2'd2}``
     - entry ``e`` high bound
     - 32 bits
   * - ``{0, e[2:0], 2'd3}``
     - reserved
     - ignored
   * - ``{1, x, i, j[1:0]}``
     - IN-list code words
     - held for stepping B, ignored in stepping A (see Stepping B)

A batch runs entries 0 to 7 that are valid, in entry order. The table is
written only while the slice is idle, and a slice resets its table to all
entries invalid.

Stepping B
----------

Stepping B adds IN-list predicates. It keeps every top-level port and every
slice port of stepping A, and whatever this section does not name behaves as
described above. How B is built is in the specification (*Fluting-SVR
specification*, Stepping B).

IN-list predicates
^^^^^^^^^^^^^^^^^^

An enabled predicate ``p`` with ``PRED_CTRL[p][4]`` = 1 is an IN-list
predicate. It passes a row when the row's value in its column equals one of
the four codes of list ``i = PRED_CTRL[p][5]``, ``CODE[i][0]`` to
``CODE[i][3]``, compared as 32-bit words. Its signed bit, ``PRED_LOW[p]`` and
``PRED_HIGH[p]`` are ignored, and read back as written. Codes may repeat, so a
list of fewer than four values repeats one of them, and a row that equals
several codes passes once.

An IN-list predicate is one of the eight predicates of the program like any
other. It runs one pass, its counts are kept under its index, its cost is
``PRED_COST[p]``, and the reorder unit sorts it by the same key. A row
survives when every enabled predicate passes it, whatever their kinds.

The program has two code lists, so two IN-list predicates can have codes of
their own. The number of IN-list predicates is not limited. A third or later
IN-list predicate uses the list that its ``PRED_CTRL[5]`` names, together
with the predicates that already use it, and still runs as a predicate of its
own. The query planner emits at most two, one on each list.

For example, predicate 2 passes the rows whose column 1 is 7 or 9 with
``PRED_CTRL[2]`` = 0x15 (enable, column 1, IN-list, list 0) and ``CODE[0][0]``
to ``CODE[0][3]`` = 7, 9, 9, 9.

A list cannot be empty. A predicate on an empty list is programmed as a range
predicate with ``PRED_LOW[p]`` > ``PRED_HIGH[p]`` and ``PRED_CTRL[p][4]`` = 0,
which passes no row.

Registers in stepping B
^^^^^^^^^^^^^^^^^^^^^^^

These rows replace their namesakes in the register map. All other registers
are as in stepping A.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53565242
     - ASCII ``SVRB`` (stepping B)
   * - 0x018
     - ``CONFIG``
     - RO
     - see fields
     - [3:0] lanes per slice, [7:4] slices (8), [11:8] predicates (8),
       [15:12] code lists (2)
   * - 0x100 + 16p
     - ``PRED_CTRL[p]``
     - RW
     - 0
     - [0] enable, [1] signed, [3:2] column, [4] IN-list, [5] list
   * - 0x200 + 16i + 4j
     - ``CODE[i][j]``
     - RW
     - 0
     - code ``j`` (0 to 3) of list ``i`` (0, 1), 32 bits

``CODE`` words belong to the shadow program, like the ``PRED_*`` registers. A
write changes nothing until a commit, a commit copies them into the committed
program at the same ``reg_clk`` edge as the predicates, and a write while a
commit is pending waits until the commit has been taken. Byte strobes apply.
A register reset clears them with the rest of the shadow and committed
program, and after a core reset the core takes them again with the committed
program.

A program written for stepping A writes every reserved bit as 0, as the
register map requires. On B it gives the same result beats as on A, and its
``ORDER``, ``BATCHES`` and ``SORTS`` follow the same rules. The differences
that software can see are these:

.. list-table::
   :header-rows: 1

   * - access
     - stepping A
     - stepping B
   * - write ``PRED_CTRL[p]`` bits [5:4]
     - ignored, read 0
     - stored and read back; bit 4 makes ``p`` an IN-list predicate
   * - write ``CODE[i][j]``
     - ignored, reads 0
     - stored in the shadow program and read back
   * - read ``ID``
     - 0x53565241
     - 0x53565242
   * - read ``CONFIG[15:12]``
     - 0
     - 2
   * - commit taken by the core
     - within 24 ``clk`` cycles
     - within 32 ``clk`` cycles
   * - table copy
     - 24 ``clk`` cycles
     - 32 ``clk`` cycles
   * - an A program that writes a reserved bit as 1
     - runs as if the bit were 0
     - not compatible, because ``PRED_CTRL[p]`` bits [5:4] take effect
       (0x31 makes an IN-list predicate on list 1)

A program that uses IN-list predicates runs on A as if each of them were a
range predicate on its ``PRED_LOW`` and ``PRED_HIGH``, so its results differ.
Software must read ``ID`` or ``CONFIG[15:12]`` before it enables an IN-list
predicate.

Table copy in stepping B
^^^^^^^^^^^^^^^^^^^^^^^^

A copy writes 32 words, one per ``clk`` cycle, in the order below, and takes
32 ``clk`` cycles. Every copy writes all 32, also for a program without
IN-list predicates and also after a new order, when the codes have not
changed. All other rules of the table copy are those of stepping A.

.. list-table::
   :header-rows: 1

   * - copy cycle
     - ``pt_addr``
     - word written
   * - ``3e + w`` (``e`` = 0 to 7, ``w`` = 0 to 2)
     - ``{0, e[2:0], w[1:0]}``
     - word ``w`` of entry ``e``, as in stepping A, with the fields below
   * - ``24 + 4i + j`` (``i`` = 0, 1, ``j`` = 0 to 3)
     - ``{1, 2'b00, i, j[1:0]}`` (0x20 to 0x27)
     - ``CODE[i][j]`` of the active program

A slice being copied takes no first beat, so a slice that waits for a copy
takes its next first beat 8 cycles later than in stepping A. When a commit or a new
order marks the idle slice that the next batch goes to, ``ld_ready`` is 0 for
at most 34 cycles, where stepping A gives 26, unless another commit or order
marks that slice again.

Predicate table in stepping B
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ``pt_addr``
     - word
     - fields
   * - ``{0, e[2:0], 2'd0}``
     - entry ``e`` control
     - [0] valid, [1] signed, [3:2] column, [6:4] program index,
       [7] IN-list, [8] list
   * - ``{0, e[2:0], 2'd1}``
     - entry ``e`` low bound
     - 32 bits
   * - ``{0, e[2:0], 2'd2}``
     - entry ``e`` high bound
     - 32 bits
   * - ``{0, e[2:0], 2'd3}``
     - reserved
     - ignored
   * - ``{1, x[1:0], i, j[1:0]}``, ``j`` = 1 to 3
     - code ``j`` of list ``i``
     - 32 bits; ``x`` is ignored and written as 0
   * - ``{1, x[1:0], i, 2'd0}``
     - code 0 of list ``i``
     - ignored by the slice

A valid entry with bit 7 set passes a row when the row's value passes the
entry's range compare or equals one of codes 1 to 3 of the list that bit 8
names. For an IN-list predicate the program distributor writes the entry
with signed = 0 and code 0 of its list as both the low and the high bound,
so the range compare passes exactly the rows equal to code 0, and together
the entry passes the rows equal to any of the list's four codes. The copy
still writes code 0 at ``{1, 2'b00, i, 2'd0}``, which the slice ignores. The
code words are written only while the slice is idle, like the entries, and
the slice's reset leaves them as they are. No batch can use them before a
copy has written all eight, because a slice takes no first beat until its
copy has ended.

Where requests meet in stepping B
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cases of stepping A hold, with these added for the code words (copy
cycles 24 to 31).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset while a copy writes code words
     - the copy is dropped, and every slice is copied again, all 32 words,
       before ``ld_ready`` rises
   * - register reset while a copy writes code words
     - the copy completes from the active program, the shadow and committed
       codes clear, and a pending commit is taken whole or not at all
   * - ``CODE`` write while a commit is pending
     - the write waits until the commit has been taken

ECO 1
-----

ECO 1 is a late change, in both steppings, that lets integration see
malformed load batches. It adds one register and a revision field at the
top level, and inside the slice it lets a short batch end like any other
(Load stream). A malformed batch still ends at ``ld_last``, its unsent rows
take undefined values and its result beats are sent.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x018
     - ``CONFIG``
     - RO
     - see fields
     - as in the stepping, with [19:16] revision = 1
   * - 0x01C
     - ``LOAD_ERRORS``
     - RO
     - 0
     - [15:0] malformed batches since the core reset, wrapping at 2^16;
       [31:16] reserved

The released parts read ``CONFIG[19:16]`` as 0 and ``LOAD_ERRORS`` as 0,
so software can tell them from a part with ECO 1 by the revision field.
Stepping B keeps its own use of ``CONFIG[15:12]``.

Counting
^^^^^^^^

A batch is malformed when the number of beats up to and including the beat
with ``ld_last`` differs from ``2 * ceil(R / 8)``, or from 1 when ``R`` is 0,
where ``R`` is ``min(ld_rows, 1024)`` of the batch's first beat (see Load
stream). A batch one beat short and one beat long are both malformed, and so
is a batch of any length beyond its count.

The load distributor registers every accepted beat into its west stage at
the edge that accepts it. The count looks at the beat there, so a malformed
batch is counted at the first ``clk`` edge after the edge that accepts its
``ld_last`` beat. ``LOAD_ERRORS`` is core-clock state, read like
``BATCHES``: a read returns the count as it stands at the ``reg_clk`` edge
that accepts the read address. A read accepted at the counting edge itself
returns the count without the batch, and a read accepted at any later edge
returns it with the batch. For example, when ``ld_last`` is accepted at
``clk`` edge 100 and a read address at the ``reg_clk`` edge that falls on
``clk`` edge 101, the read misses the batch, and a read at the next
``reg_clk`` edge (``clk`` edge 103) sees it. The count wraps from 0xFFFF to
0.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - effect on the count
   * - ``rst_n``
     - clears it at the edge at which the core logic enters reset, the edge
       at which ``BATCHES`` clears, and forgets the batch in flight. Until that edge a read returns the old count, with
       or without a batch whose ``ld_last`` was accepted after ``rst_n``
       fell. A beat accepted after the reset ends is the first beat of a new
       batch, judged by its own ``ld_rows``.
   * - ``reg_rst_n``
     - none. The count and the batch in flight are kept, and batches that
       end meanwhile are counted. ``ld_ready`` is 0 while the register reset
       passes the load distributor, also within a batch, and the batch goes
       on when it rises again.

A sender that goes on with a batch that a core reset interrupted makes a new
batch of the beats that it still sends. That batch is counted unless the
``ld_rows`` of its first beat happens to give its beat count. A sender that
holds ``ld_rows`` for the whole batch therefore always gets it counted, since
the rest is short. The core logic enters reset five ``clk`` edges after the
first edge that sees ``rst_n`` low, so after a reset of minimum length a read
taken in the first ``reg_clk`` cycle after the pin rises can still return the
old count. A read in the next ``reg_clk`` cycle returns 0 (unless a batch
has ended since). The first read after a register reset ends returns the
count as it stands, with every batch counted before and during the reset.
