Hold at its cause
=================

Runs c5 (slice) and tF to tH (top) rebuilt both levels of stepping A with the
causes of their hold cells removed, one class at a time. Hold cells were
counted and classified by ``scripts/hold_cells.tcl`` on each final database:
each cell named ``hold*`` is followed through buffers to what it delays, a
slice input (spine into a slice), the SI pin of a scan flop (scan link), a
register that takes an input port (port register), or any other register.

Causes and fixes
----------------

Scan links between clock leaves. The chains were stitched by place before the
clock tree, so neighbouring flops on one chain often sat on different leaves,
up to 40 ps apart at FF, and each such link took a hold cell or more (1,747
in the slice of c3). Both levels now re-stitch their chains after the tree,
ordered by clock leaf (``flow/slice/scan_order.tcl``,
``flow/top/scan_order.tcl``). Links between
leaves fall to about one per leaf.

Slice inputs. The slice had no minimum input delay, so every spine register
that feeds a slice was taken as changing at the slice's clock edge, and the
slice's own hold repair padded each of its inputs (895 cells in c3, in every
copy). The slice now budgets 40 ps as its minimum input delay in both modes
(the specification's port budgets of the slice), and the top keeps that
promise: the registers that launch into a slice input get delay buffers on
their clock until they are 20 ps later than the slice's own registers at FF
(``flow/top/cts.tcl``, launch clocks of the slice inputs). Each slice input
then needs no hold cell in the slice, and what the top still needs it adds
once, on the spine, for all eight slices.

reg_clk against clk. The two trees share no buffer. The flow balances their
mean arrivals with delay buffers ahead of reg_clk's root, splitting what is
left between SS and FF. In tF reg_clk came 15 ps late at SS and 10 ps early
at FF, and the 512 active bound registers of the program, which take the
committed program from reg_clk registers at a commit, carried 2,218 hold
cells. Trial tG put delay buffers on the clocks of the reg_clk registers that
launch into clk registers; those that matter are also port registers (the
committed words take the write data), whose clocks stay at the mean, so tG
moved only 673 other registers and saved 89 cells (4,082 against 4,171), and
it was not kept. In tH the trees came out 5.5 ps apart at SS and 4.5 ps at
FF with the same balancing, and those hold cells fell with the rest.

Clock edges of the delayed launch registers. tF's sign-off failed the clock
check on them::

  FAIL  clocks       13 of 16 items passed, 2390 s
        fail port_skew/func/SS/clk: 0.046453 ns (at most 0.04445), u_load.mid_data_q[117]$_DFF_P_/CLK at 0.5025, mean 0.4561; 1 of 681 port registers over
        fail slew/func/TT: 117.83 ps (at most 60), u_load.mid_data_q[187]$_DFF_P_/CLK; 524 of 6335 pins over

A BUFx2 drove whole leaves of up to 38 registers, and one register came 46 ps
after the mean at SS. In tH the delay buffer goes ahead of the leaf's own
buffer when every load of the leaf is late, a copy of the leaf's buffer
drives a part of a leaf of more than six registers, and no register is
delayed past 25 ps after the mean at SS. The worst clock edge at a register
fell from 169.5 ps to 65.1 ps at SS in the project's own timing of the final
database (``u_resets.slice_stage2_q[6]``), with 4 pins over 60 ps at SS,
against 524.

Figures
-------

Flow figures are the final stage's own report (extracted wires, propagated
clocks). tB and c4 are the runs before this work.

.. list-table::
   :header-rows: 1

   * - figure
     - c4 (slice)
     - c5 (slice)
     - tB (top)
     - tF (top)
     - tG (top, trial)
     - tH (top)
   * - hold cells
     - 3,058
     - 525
     - 3,509
     - 4,171
     - 4,082
     - 2,186
   * - on scan links
     - 1,747 in c3
     - 252
     - not classified
     - 80
     - 122
     - 53
   * - on slice inputs (top) or input ports (slice)
     - 895 in c3
     - 15
     - not classified
     - 0
     - 1
     - 0
   * - into port registers (top)
     -
     -
     - not classified
     - 1,475
     - 1,616
     - 1,129
   * - other registers
     -
     - 258
     - not classified
     - 2,616
     - 2,343
     - 1,004
   * - placed cells
     - 22,018
     - 19,798
     - 31,085
     - 29,547
     - 29,580
     - 27,614
   * - setup slack at SS, flow (ps)
     - +59.8 (sign-off)
     - +48.8
     - +28.1 (sign-off)
     - +2.2
     - +3.2
     - +37.6
   * - hold slack at FF, flow (ps)
     - +12.0 (sign-off)
     - +12.6
     - +3.6 (sign-off)
     - +5.2
     - +5.5
     - +4.8

The cluster's hold cells went from 8 x 3,058 + 3,509 = 27,973 (c4 and tB) to
8 x 525 + 2,186 = 6,386 (c5 and tH), and its placed cells from 207,229 to
8 x 19,798 + 27,614 = 185,998, under the 206,000 of the specification.

The sign-off figures of c5 and tH, power included, are those of the whole
runs of stepping A (``runs/table.rst``, rows slice-a and top-a).
