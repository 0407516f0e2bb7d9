Input hold margin (tI, tJ, B-t2, B-t3) and B's area trials (B-u1 to B-u3)
=========================================================================

Runs tI and B-t2 rebuilt the top of stepping A and of stepping B with a
larger hold margin on the paths from the inputs, which mended B's flat hold
miss; B-t2's sign-off then missed setup by 1.7 ps on ``res_ready``, and runs
tJ and B-t3 give that one input half the margin. Trials B-u1 to B-u3 tried
to bring B's slice under its utilization bound at placement; none did.

Flat hold of B at its cause
---------------------------

B-t1's flat timing (``make check-flat-timing-b``) missed hold at FF in both
modes by up to 6.9 ps on three input ports (record B-s1-B-t1, Flat timing of
B), while the top's own final report gave those ends at least +4.1 ps. Two
things set them apart:

- The port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival``). The top, timed with the slices' views, takes that
  mean over its own registers only; flat timing takes the slices' registers
  in too, whose mean lies 4.2 ps earlier at FF. An input's early arrival
  moves with it.
- The worst end, ``scan_in[19]`` to ``u_program.copy_targets_q[7]``, is the
  first flop of a scan chain and also launches into the slices, so its clock
  carries the delay buffers that put it 20 ps after the slices' registers
  (336.2 ps at FF against a mean of 280.7 ps in flat timing).

The flow repaired every hold end to a margin of 5 ps, which left those ends
with less than the 11 ps that separate the two views. The fix gives the paths
from the inputs, and only those, 10 ps more margin in the top's repair: the
top's SDC lowers every minimum input delay by ``input_hold_margin``, which
the tree and route stages set to 10 ps (``flow/top/cts.tcl``,
``flow/top/route.tcl``) and which the finish stage, sign-off, the timing
views and the project's checks leave at 0 (``constraints/top_func.sdc``,
comment "Minimum input delay"). The budget that the chip sees stays 0 ps.

What it cost: ``res_ready`` reaches ``u_merge.first_last_q`` on the same
gates for setup and hold, so the padding that its hold end took comes off
its setup. In A that path became the top's worst setup path at the flow's
final report (+16.2 ps at SS, A's worst had been +37.6 ps in tH); B's worst
stays its ``reg_clk`` to ``clk`` path of the commit (+1.5 ps at the flow).

Flow figures (final report of each run, extracted wires):

.. list-table::
   :header-rows: 1

   * - figure
     - A top (tH)
     - A top (tI)
     - B top (B-t1)
     - B top (B-t2)
   * - setup slack at SS, flow (ps)
     - +37.6
     - +16.2
     - +2.4
     - +1.5
   * - hold slack at FF, flow (ps)
     - +4.8
     - +5.5
     - +4.1
     - +5.2
   * - placed cells
     - 27,614
     - 27,678
     - 32,516
     - 32,211
   * - hold cells
     - 2,186
     - 2,287
     - 4,261
     - 4,151

Hold cells of tI and B-t2 by the kind of path they delay
(``scripts/hold_cells.tcl`` on each final database): tI 1,224 into port
registers, 57 on scan links, 1,006 into other registers; B-t2 1,306, 80, 46
ahead of output ports and 2,719 into other registers.

Flat timing (``make check-flat-timing``, ``make check-flat-timing-b``) on
the finish stages' parasitics, right after the flows:

.. list-table::
   :header-rows: 1

   * - check
     - A (tI)
     - B (B-t2)
   * - functional mode: setup at SS / hold at FF
     - +6.0 ps / +5.5 ps
     - +1.5 ps / +5.2 ps
   * - shift mode: setup at SS / hold at FF
     - +5,310.4 ps / +5.5 ps
     - +5,331.3 ps / +5.2 ps

Both pass. The worst hold ends in flat timing are now inside the top (in B
``u_merge.g_entry[5].beat_q[60]`` to ``u_merge.g_entry[2].beat_q[60]``,
+5.3 ps), and A's flat setup runs through ``res_ready`` (+6.0 ps).

Sign-off of tI and B-t2
-----------------------

Whole sign-off runs with ``--record`` on the layouts of tI and B-t2:

- top-a (tI): SIGNOFF PASS, setup +18.4 ps at SS (``res_ready`` to
  ``u_merge.first_last_q``), hold +4.7 ps at FF.
- top-b (B-t2): SIGNOFF FAIL on slack alone: setup -1.7 ps at SS on
  ``res_ready`` to ``u_merge.first_last_q``, 1 of 19,401 ends; hold +5.0 ps
  at FF. The next worst setup end was +14.2 ps.

B-t2's path carries two hold cells that its hold end took (``hold14876``,
56.7 ps at SS, and ``hold20173``, 26.4 ps). The flow's final report gave the
path +2.8 ps: the flow picks the input delays' reference register with both
corners loaded, sign-off with one, and at SS sign-off's reference clocks
9.4 ps later (508.0 ps against 498.6 ps), which moves the input's arrival
with it. In flat timing of B-t2 (finish-stage parasitics) the worst hold
end from ``res_ready`` had +10.7 ps, and without the margin (B-t1) it had
missed by 1.6 ps. Runs tJ and B-t3 therefore give ``res_ready`` half the
margin, 5 ps, and keep 10 ps on every other input.

The first attempt at that changed only the functional-mode constraints and
rebuilt identical layouts: shift mode times ``res_ready`` for hold as well,
and still asked for the full margin. The stage keys had not listed the
shift-mode constraints either, so a change to them alone would not have
rerun any stage; both SDCs are now part of every layout stage's key, and
``res_ready`` takes half the margin in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - A top (tJ)
     - B top (B-t3)
   * - setup slack at SS, flow (ps)
     - +17.2 (``res_ready``)
     - +5.5 (``reg_clk`` to ``u_program.order_q``)
   * - hold slack at FF, flow (ps)
     - +5.3
     - +5.2
   * - placed cells
     - 27,761
     - 32,091
   * - standard-cell area without taps (um2)
     - 4,415.7
     - 5,046.6
   * - hold cells: port registers / scan links / output ports / other
     - 1,225 / 56 / 0 / 1,006 (2,287)
     - 1,309 / 73 / 93 / 2,556 (4,031)
   * - flat, functional mode: setup at SS / hold at FF
     - +8.3 ps / +5.3 ps
     - +5.5 ps / +5.2 ps
   * - flat, shift mode: setup at SS / hold at FF
     - +5,304.4 ps / +5.3 ps
     - +5,336.4 ps / +5.2 ps

In B-t3, ``res_ready`` to ``u_merge.first_last_q`` is no longer among the
five worst setup ends of the flow's report (the fifth has +10.0 ps). Flat
timing above ran on the finish stages' parasitics.

Whole sign-off runs with ``--record`` on the layouts of tJ and B-t3
(``runs/signoff-top-a.txt``, ``runs/signoff-top-b.txt``):

- top-a (tJ): SIGNOFF PASS, setup +18.4 ps at SS, hold +5.1 ps at FF, static
  drop 1.55% on VDD and 1.41% on VSS, 462.7 mW.
- top-b (B-t3): SIGNOFF PASS, setup +16.7 ps at SS, hold +4.9 ps at FF,
  static drop 1.55% and 1.41%, 464.7 mW; frozen check passing.

The slices' stages ran again once the shift-mode constraints joined their
keys, and gave the same final DEF that the slice-a and slice-b runs judged.

B's area trials
---------------

B's slice fills 49.1% of A's frozen core at placement against its bound of
48% (``signoff/pending``, ``own-size-b:slice_utilization``). Closing it takes
67.2 um2 off the 2,984.9 um2 of cells at placement. Against A, B's slice
has 99.8 um2 more flops (the 256 code-word registers and 20 IN-list bits, all
scan flops), 139.0 um2 more logic (by the plan, mostly the 1,024 bit compares of the
eight lanes and the 128 list-select muxes) and 31.8 um2 more repair
buffers (2,089 against 1,472; followed back to their root nets, 208 more
sit behind inverters that logic drives and 110 more on ``ld_data``).

Each trial attacks one of those parts, in a scratch copy of the flow
(``tools/b_area_trials.sh``), from B's sources to electrical repair after
placement, and is judged there by the size check's definition:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - utilization
     - cell area (um2)
     - flops / logic / repair (um2)
     - setup at placement
   * - B-s1 (base)
     - none
     - 49.11%
     - 2,984.9
     - 1,588.0 / 1,157.1 / 153.8
     - +19.7 ps
   * - B-u1 (high)
     - synthesis at its higher effort, against the logic
     - 48.86%
     - 2,970.1
     - 1,587.9 / 1,140.0 / 156.1
     - -18.4 ps
   * - B-u2 (plain)
     - the code words in plain flops, outside the scan swap, against the
       flops
     - 48.83%
     - 2,968.0
     - 1,569.3 / 1,154.9 / 157.8
     - -21.0 ps
   * - B-u3 (merge)
     - synthesis free to merge equal and constant registers, against the
       flops and their fan-out
     - 48.90%
     - 2,972.2
     - 1,581.4 / 1,156.9 / 148.6
     - +27.1 ps
   * - B-u2 and B-u3 together
     - both
     - 48.71%
     - 2,960.9
     - 1,562.7 / 1,161.2 / 151.6
     - +9.2 ps

The best, B-u2 and B-u3 together, takes 24.0 um2 off and stays 0.7 points
over the bound, and it would cost scan access to the 256 code-word registers
and registers merged away that sign-off's RTL check pairs by name (the
RTL check was not run on the trials). B-u1 buys
15 um2 with 38 ps of setup. None was taken into the flow. The cause stands:
B adds 275 um2 where the frozen outline leaves 207.7 um2 under 48%, and the
synthesis netlist already builds B's additions mostly from two-level gates
(568 more ``OAI22xp33`` than A's, the gate that compares a bit from both
polarities; the netlist names no module, so this share is inferred, not
traced). Closing the gap needs a smaller storage for the code words than 256
scan flops, which is a change of B's design and was not made.
