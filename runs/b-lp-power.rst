B-LP: power of stepping B at revision 1
=======================================

Release 1.3's B at revision 1 (``slice-b-eco1``, ``top-b-eco1``) drew
55.94 mW a slice and 465.35 mW at the top on the sign-off workload. Of the
slice's power, 30.26 mW was the ten memories' clock pins, which take
1.345 pJ on every edge whether the memory is enabled or not
(*Fluting-SVR specification*, Low-power build of stepping B). B-LP puts a
clock gate opened by the enable in front of each memory
(``eco/lp-slice.patch``), and both levels are laid out whole from that RTL
with the committed flow into ``build/lp`` (``make final-top-lp``). The
bench, its patches and the cases are those of release 1.3.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - B-r1
     - B at revision 1 (``build/eco1/b/src``) synthesized and placed with
       the committed flow, no power measure
     - 2,911.0 um2 at placement (47.9%), setup -31.8 ps at placement
   * - B-LP0
     - memory gates only
     - 2,925.2 um2 at placement (48.1%), over the bound; setup -156.5 ps
       at placement, on a lane compare that synthesis built as a ripple
       chain
   * - B-LP1
     - memory gates, and bits 14 to 10 of each vector slot repeat row
       bits 4 to 0 (160 tie cells fewer)
     - 2,917.6 um2 (48.0%), setup -7.3 ps at placement. The clock tree
       stage stopped in the scan reordering (chain 0 does not end at
       ``scan_out[0]``). The fix let it run: the memory pins came 68 ps
       after the gates at FF, and the lead loop held the register tree
       back by three delay buffers (mean register arrival 189.2 ps at FF)
   * - B-LP
     - a ``BUFx12f`` behind each gate, the hub driving the gates
     - the layout of release 1.4's B-LP slice, below
   * - B-LP top 1
     - the top laid out whole on B-LP's slice views, with the committed
       top flow
     - SIGNOFF PASS (275.75 mW, setup +21.3 ps, hold +3.8 ps), but flat
       hold at FF -5.0 ps from ``res_ready`` to ``u_merge.first_last_q``
   * - B-LP top
     - the paths from the inputs repaired to 20 ps of hold
       (``flow/top/lp.tcl``) in place of 10 ps
     - the layout of B-LP's top, below

B-LP1's scan reordering stopped because repair had put one buffer behind
the last flop of chain 0 (``u_loader.g_port[2].lane_q[24]``) that drove both
the port's buffer and a gate of logic. The reordering moves a chain's tail
by reconnecting the first buffer that serves ``scan_out`` alone, and it
took only a chain of single-load buffers. It now looks past a shared
buffer to the first one that serves ``scan_out`` alone, here the port
buffer. A's and B's chains end as before, and ``make check-a-unchanged``
passed after the change.

In B-LP1 the gate (``ICGx1``) drove the memory's 25 fF clock pin itself.
The stage report gave 68.1 ps from the gate's clock input to the memory
pin at FF::

    22.8   83.1 ^ memory_clock_03143/Y (BUFx4f_ASAP7_75t_SL)
    68.1  151.2 ^ u_crossbar.g_bank[0].u_ram.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     3.8  154.9 ^ u_crossbar.g_bank[0].u_ram.u_macro/clk (fakeram_256x64)

With a ``BUFx12f`` behind each gate and the hub driving the gates directly,
the memories reached 131.0 ps at FF against a target of 130.1 ps on the
first pass of the lead loop, with no delay buffer on either side.

The register tree itself came out later than B's: 165.1 ps mean at FF
before any delay buffer (B-s2: 141.2 ps), and a latency of 262.4 to
279.8 ps at SS (B-s2: 217.0 to 228.0 ps). The tree builder's choice of
buffers on the new placement is the cause (its root level is a
``BUFx8`` and a ``BUFx4`` at 41.1 and 49.0 ps at SS). A top whose tree was
built for B's slice would clock B-LP's registers about 45 ps late at SS,
which its +13.9 ps of setup cannot take, so the top was laid out whole.

Slice
-----

Sign-off of ``slice-b-lp`` (``--record``): SIGNOFF PASS, 29 passed::

    figures: ... synth_cells=18062 ... cell_area_um2=3139.6 ... power_mw=32.327 period_ns=0.889
      setup_slack_ns=0.040104 hold_slack_ns=0.01202 ...
    SIGNOFF PASS slice-b-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power by kind (mW), release 1.3's ``slice-b-eco1`` against ``slice-b-lp``
(``make power-breakdown``; full tables in ``runs/power-breakdown-1.3.txt``
and ``runs/power-breakdown-b-lp.txt``):

.. list-table::
   :header-rows: 1

   * - kind
     - slice-b-eco1
     - slice-b-lp
     - change
   * - memories (view)
     - 31.61
     - 8.33
     - -23.28
   * - memories (stated)
     - 17.00
     - 17.00
     - 0
   * - sequential
     - 2.87
     - 2.75
     - -0.11
   * - clock network
     - 2.83
     - 2.59
     - -0.23
   * - port buffers
     - 0.86
     - 0.87
     - +0.01
   * - logic
     - 0.47
     - 0.36
     - -0.11
   * - repair buffers
     - 0.29
     - 0.39
     - +0.10
   * - hold buffers
     - 0.03
     - 0.03
     - 0
   * - total
     - 55.94
     - 32.33
     - -23.62 (-42.2%)

By measure, as measured:

- M1, the memory gates: the memories' view power fell from 31.61 to
  8.33 mW (-23.28 mW, planned -23.3 mW). The banks' clock pins now rise
  on 26.4% to 27.0% of cycles and the vector memories' on 10.3% and 6.9%,
  equal to their enables (``make check-memory-clocks-lp``, 10 of 10).
- M2, the branch driving the gates: the memory branch fell from 0.28 to
  0.12 mW, since its last level now runs only on enabled edges. The ten
  gates themselves are among the 336 clock gates (0.25 mW, against
  0.24 mW for 326 before).
- M3, the repeated row bits: 160 tie cells fewer (7.0 um2), and no power
  change that the tables show.
- The rest, -0.16 mW in all, follows from the new placement and tree
  (sequential and logic lower, repair buffers higher), not from a measure.

By unit, the bank memories went from 25.26 to 7.54 mW and the vector
memories from 6.35 to 0.79 mW. Every other unit is within 0.1 mW of
release 1.3, except the clock tree (2.83 to 2.59 mW).

Area, slack and cells, ``slice-b-eco1`` (release 1.3) against
``slice-b-lp``:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-b-eco1
     - slice-b-lp
   * - utilization at placement (size check)
     - 47.9% (B-s2)
     - 48.0% (2,917.6 um2)
   * - placed cells
     - 22,364
     - 22,557
   * - cell area, final (um2)
     - 3,119.6
     - 3,139.6
   * - SLVT share
     - 7.8% (B-s2)
     - 8.9%
   * - setup at SS, hold at FF (ps)
     - +50.8, +12.1
     - +40.1, +12.0
   * - static drop
     - 0.37%
     - 0.24%
   * - register clock latency at SS (sign-off)
     - 220.5 ps
     - 262.1 ps

Top
---

B-LP top 1 signed off, but the project's flat timing check missed hold by
5.0 ps at FF in both modes, from ``res_ready`` to the result merge. The top's
constraints count an input's minimum delay from the mean clock arrival of
the registers in view, and the top's repair stages work on the top with the
slices' timing views, where that mean is the top's own. Flat timing takes
the mean over the slices' registers too, which B-LP's slower slice tree
moved further from the top's mean than in B. The repair stages already
kept 10 ps in hand on the input paths for this (the gap in B was 6.9 ps).
B-LP's top sets 20 ps in a settings file of its own, which the top's repair
stages read when a build names it (``TOP_SETTINGS``), so A's and B's layouts
are unchanged (``make check-a-unchanged``, ``check-b-unchanged`` and
``check-eco1-unchanged`` passed after the change). Flat hold at FF then came
to +0.7 ps on the same kind of path::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_merge.first_valid_q$_DFF_P_
     279.2  279.2   clock network delay (propagated)
      10.4  328.5 v hold19603/Y (HB1xp67_ASAP7_75t_L)
     315.3  315.3   clock network delay (propagated)
        ...  slack +0.7 ps

Sign-off of ``top-b-lp`` (``--record``): SIGNOFF PASS, 30 passed, gate
simulation 24 of 24::

    figures: ... synth_cells=20313 ... cell_area_um2=5119.5 ... power_mw=275.82 period_ns=0.889
      setup_slack_ns=0.02086 hold_slack_ns=0.004471 ...
    SIGNOFF PASS top-b-lp: 30 passed; not applicable: antenna, rebuilt, faults, record

Power by kind at the top (mW), release 1.3's ``top-b-eco1`` against
``top-b-lp``:

.. list-table::
   :header-rows: 1

   * - kind
     - top-b-eco1
     - top-b-lp
     - change
   * - slices (eight, each from its own run)
     - 447.55
     - 258.61
     - -188.94
   * - port and load-stream buffers
     - 6.41
     - 6.32
     - -0.09
   * - sequential
     - 5.13
     - 5.12
     - -0.01
   * - clock network
     - 4.40
     - 3.90
     - -0.50
   * - logic
     - 1.47
     - 1.44
     - -0.03
   * - hold and repair buffers
     - 0.39
     - 0.43
     - +0.04
   * - total
     - 465.35
     - 275.82
     - -189.53 (-40.7%)

The top's own cells went from 17.80 to 17.21 mW. Its clock tree was built
again and came out 0.5 mW lower. No top measure was taken.

.. list-table::
   :header-rows: 1

   * - figure
     - top-b-eco1
     - top-b-lp
   * - placed cells: top / cluster
     - 30,841 / 209,753
     - 32,639 / 213,095
   * - SLVT share: top / cluster
     - 10.7% / 8.2% (B-t5)
     - 10.6% / 9.1%
   * - setup at SS, hold at FF
     - +13.9 ps, +4.8 ps
     - +20.9 ps, +4.5 ps
   * - flat, both modes: setup at SS, hold at FF
     - +7.7 ps, +4.8 ps
     - +20.8 ps, +0.7 ps
   * - static drop, top / slice + top
     - 1.55% / 1.92%
     - 0.89% / 1.13%

B-LP's top holds 1,798 more cells than B's with ECO 1, and 4,175 hold
buffers against B-t5's 2,320. Most of the difference comes from the balance
of ``reg_clk`` against ``clk``. Before balancing, ``reg_clk``'s tree came
176.9 ps ahead of ``clk``'s at SS and 142.3 ps at FF (B-t5: 159.0 and
97.9 ps). The delay buffers in front of ``reg_clk``'s root scale between
the corners like the tree's cells, about 1.6 times, but the gap now scales
only 1.24 times, since the ``clk`` tree that meets the slower slices holds
more wire delay, which is equal at both corners. The stage splits what is
left evenly between the corners, so ``reg_clk`` is 20.3 ps late at SS and
21.5 ps early at FF against ``clk``'s mean (B-t5: 0.0 and 1.1 ps), and the
paths between the two clocks take hold buffers at one corner or the other.
Timing holds at both corners in sign-off and in flat timing, but this is
the effect that run B-t3 showed, and it is listed open. A balance that
holds at both corners needs delay that scales like the gap (part of it in
wire), or a slice tree as fast as B's, and was not tried. The cluster
stays 8,905 cells under its target of 222,000. Own checks (``make
own-checks-lp``): 6 of 6 passed.

Picture
-------

.. figure:: ../doc/images/slice-b-lp.png
   :width: 60%

   B-LP's slice (``make pictures-lp``), with the ten memory gates and the
   buffers behind them in red, each at its memory's clock pin.

Not done here
-------------

- The gates' enables and the memory branch were not traced at TT.
- Placement's utilization margin is 0.1 um2. A change to the slice's RTL
  or to the placement flow may cross the bound.
- Flat hold at FF is +0.7 ps from ``res_ready``. A larger input margin
  would cost another top layout and sign-off and was not tried.
- No top-level measure was taken (at most 2.5 mW, 0.9% of the top).
- ``reg_clk`` is balanced against ``clk`` to -20.3 ps at SS and +21.5 ps
  at FF (see Top), not to within a few picoseconds at both corners as in
  B-t5.
