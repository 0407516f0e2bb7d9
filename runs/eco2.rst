ECO 2: the load writer on the revision 1 and B-LP slices
=========================================================

The fault
---------

A batch of more than 256 beats lost its first rows in every slice built
before ECO 2. The load writer wrote each taken beat at address
``beat_count_q``, an 8-bit count of the batch's beats, so beat ``256 + k``
was written over the bank words of beat ``k``. The failing case, on A with
ECO 1 and on B-LP alike: under two predicates that pass every value below
0x80000000, one batch of 1,024 rows sent as 264 beats, whose beats 256 to
263 are all ones. ``LOAD_ERRORS`` counted the batch, but slot 0 of its first
result beat read 0x8020 (row 32), because rows 0 to 31 had been overwritten
before the passes read them. A batch of 1,000 rows sent as 258 beats lost
rows 0 to 7 the same way. The bench did not see it, because ECO 1's cases
send batches of 257 and more beats but leave the results of every malformed
batch unscored.

The bench case ``long_batches`` (``eco/eco2-bench.patch``) sends both
batches to slice 0, each followed by well-formed batches on every slice and
one more on slice 0, and scores the long batches from the rows that they
sent. On the builds without the mend, with the same bench (``make
check-long-batches-selftest``, seeds 1 to 3 from random start contents), it
fails on every seed of every build, on A with::

    BENCH FAIL at 16448.703 ns (clk edge 18503): batch 632 (ld_rows 1024 as 264 beats, the last 8 all ones,
    slice 0, 1024 rows, first beat at edge 17959) beat 0: expected s0:r0 s0:r1 s0:r2 s0:r3 s0:r4 s0:r5 s0:r6
    s0:r7 last 0, seen s0:r32 s0:r33 s0:r34 s0:r35 s0:r36 s0:r37 s0:r38 s0:r39 last 0

and on B and B-LP with the same message at batch 88. With the two batches
swapped in a scratch copy, the 258-beat batch failed with ``seen s0:r8``.
On the mended RTL (``make check-long-batches``) every seed passes on A, B
and B-LP, and every other bench run of the three builds passes with the new
bench (seed 1).

The change
----------

``full_q`` is set by the beat taken at count 255 unless it is the last,
held to the batch's last beat and cleared by the core reset, and bank
writes stop while it is set (*Fluting-SVR specification*, ECO 2). The
netlist change is 15 cells, the same in each build, added to the final
slice with ``flow/slice/eco2.tcl``: the flop, five gates of its next state,
a buffer, and an ``AND2`` in front of each bank's ``we_in``. Synthesis
clocks the flop from the clock gate of the beat count, so the flop joins
that gate's net.

The first layout of the change placed the flop, as every ECO cell, at the
mean of the pins on its signal nets. In B the beat count's clock gate drives
its four flops without a buffer, and the flop went 40 um away from them:
its clock arrived at 277.8 ps at SS, 25 ps after any other sink of the
slice, and the slice's timing view gave the clock pin a minimum pulse width
of 150 ps where ECO 1's gave 85 ps. The flop is now placed by its clock net
alone, among that gate's sinks. A's hold at FF then stayed at +12.6 ps in
the flow's final report, where the first layout gave +10.5 ps (a scan link
on the same clock net), and B's clock skew report equals ECO 1's within
0.1 ps.

Results
-------

Record runs of the slices of commit 1481026 (``runs/signoff-slice-a-eco2.txt``,
``-b-eco2.txt``, ``-b-lp-eco2.txt``), against the runs of the slices that
ECO 2 starts from (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - slice
     - setup at SS
     - hold at FF
     - power (estimate)
     - cell area
     - wire
     - drop, VDD
   * - A with ECO 1
     - +55.1 ps
     - +12.1 ps
     - 55.827 mW
     - 2,878.1 um2
     - 231,656 um
     - 0.30%
   * - A with ECO 1 and 2
     - +55.2 ps
     - +12.1 ps
     - 55.828 mW
     - 2,879.9 um2
     - 232,298 um
     - 0.30%
   * - B with ECO 1
     - +50.8 ps
     - +12.1 ps
     - 55.944 mW
     - 3,119.6 um2
     - 251,079 um
     - 0.37%
   * - B with ECO 1 and 2
     - +51.7 ps
     - +12.1 ps
     - 55.945 mW
     - 3,121.4 um2
     - 251,812 um
     - 0.37%
   * - B-LP
     - +40.1 ps
     - +12.0 ps
     - 32.327 mW
     - 3,139.6 um2
     - 250,375 um
     - 0.24%
   * - B-LP with ECO 2
     - +40.4 ps
     - +12.0 ps
     - 32.328 mW
     - 3,141.4 um2
     - 251,024 um
     - 0.19%

Each slice gained 15 cells and nothing was moved, removed or resized;
sign-off's frozen check passed with the flop as the only new clock sink,
and it counts 36, 39 and 37 rerouted nets. Timing repair added no cell. The
abstracts equal those they replace, and the timing views moved by at most
2.9 ps (A), 4.5 ps (B) and 2.2 ps (B-LP) at SS, on input setup arcs of
``ld_data`` and on the clock's minimum period (``make
check-eco2-slice-views``). The flag went into scan chain 5 of each slice,
which grows by one flop (A 510 to 511, B 537 to 538, B-LP 537 to 538) and
changes polarity; the top's chains 5 and 13 pass chain 5 of four slices
each and grow by four flops (A 2,040 to 2,044, B and B-LP 2,148 to 2,152)
with their polarity kept.

Tops
----

Each top keeps its final layout (ECO 1's on runs tJ and B-t5, and B-LP's
top) and takes the changed slice's abstract, timing views and GDS, merged
again into the top's GDS. The first sign-off of top-a-eco2 froze the top
against its own final layout, which sign-off refuses ("frozen.start is the
final layout itself"), so the frozen check and the cell goals were in error
while the other 28 checks passed. The configurations now keep the frozen
check and goals of the layout that they take (ECO 1's against the released
top, B-LP's against A's top). Record runs:

.. list-table::
   :header-rows: 1

   * - top
     - setup at SS
     - hold at FF
     - power (estimate)
     - checks
   * - A with ECO 1
     - +18.4 ps
     - +5.1 ps
     - 462.85 mW
     - SIGNOFF PASS (its record run)
   * - A with ECO 1 and ECO 2's slices
     - +18.4 ps
     - +5.1 ps
     - 462.86 mW
     - SIGNOFF PASS, 30 checks
   * - B with ECO 1
     - +13.9 ps
     - +4.8 ps
     - 465.35 mW
     - SIGNOFF PASS (its record run)
   * - B with ECO 1 and ECO 2's slices
     - +13.9 ps
     - +4.8 ps
     - 465.36 mW
     - SIGNOFF PASS, 30 checks
   * - B-LP
     - +20.9 ps
     - +4.5 ps
     - 275.82 mW
     - SIGNOFF PASS (record run)
   * - B-LP with ECO 2's slice
     - +20.9 ps
     - +4.5 ps
     - 275.83 mW
     - SIGNOFF PASS, 30 checks

Every top run simulated the gate netlist in 24 of 24 runs, and the tops'
drops stayed at 1.55% (A and B) and 0.90% (B-LP) at their worst rail. The
changed slices leave each top's timing as it was to 0.1 ps. ``make
own-checks-eco2-a``, ``-b`` and ``-lp`` pass with these runs
(``runs/own-checks-eco2-*.txt``).

``make pictures-eco2`` draws each changed slice with the 15 cells in red
(``doc/images/slice-eco2-a.png``, ``-b.png``, ``-lp.png``): the write gates
beside the banks' pins in the middle column, and the flag with its logic
near the load writer by the spine edge.

.. image:: ../doc/images/slice-eco2-b.png
   :width: 300
