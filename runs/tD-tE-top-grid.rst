Top grid from the drop's breakdown
==================================

Run tD: where the drop builds up
--------------------------------

Run tD splits run tB's worst static drop into the shares of the grid's
layers. ``scripts/ir_breakdown.py`` takes the cell powers, layer resistances
and feed points of tB's sign-off ir run, and ``scripts/ir_breakdown.tcl``
solves the drop of each net again with one layer at a time made ideal
(1e-6 ohm a square). A layer's share is the drop it takes away. The shares
overlap, so they do not add up to the whole; each is an upper bound on what
a better layer of that kind could give.

.. list-table::
   :header-rows: 1

   * - layer made ideal
     - VDD (mV)
     - VSS (mV)
   * - none (worst slice pin)
     - 16.86 (``u_slice2``)
     - 18.25 (``u_slice1``)
   * - M9 strap
     - 2.57
     - 1.38
   * - V8
     - 0.29
     - 0.33
   * - M8 strap
     - 3.11
     - 5.21
   * - V7
     - 0.38
     - 0.42
   * - M7 strap
     - 3.83
     - 3.30
   * - V6
     - 0.32
     - 0.27
   * - M6 (the slices' pins)
     - 14.44
     - 16.43
   * - below M6 (spine rails and straps)
     - 0.03
     - 0.18

Most of the drop lies on the slices' own M6 supply pins. The power analysis
draws a hardened block's current into the middle of each of its M6 pin
shapes, and those middles lie halfway up each slice, between the M7 straps of
tB's uniform pitch, so the current runs along the M6 pins to the nearest
crossing. The vias (V6 to V8) carry little. M8 and M7 come next, M8 more on
VSS. The feed points stay the bump array of the specification, and the slice's
own M6 pin pitch is the slice's, frozen with its outline.

Run tE: grid trials on tB's layout
----------------------------------

Each trial rebuilt only the top's grid on tB's placed and routed cells and
solved the drop with tB's powers and feed points (``scripts/ir_breakdown.tcl``
with no layer ideal), in scratch folders:

.. list-table::
   :header-rows: 1

   * - trial
     - M7 over the slices
     - M8
     - VDD
     - VSS
   * - tB
     - 0.544 um straps at a uniform 10.8 um pitch
     - every 12.5 um
     - 2.41%
     - 2.61%
   * - v1
     - a pair of 0.544 um straps over each slice's middle, pitch a tenth of
       the slice pitch
     - every 12.5 um
     - 2.17%
     - 2.04%
   * - v2
     - as v1
     - every 6.25 um
     - 1.52%
     - 1.39%
   * - v3
     - as v1, 1.0 um wide
     - every 12.5 um
     - 1.87%
     - 1.74%
   * - v4
     - as v3
     - every 6.25 um
     - 1.28%
     - 1.16%
   * - v5
     - 20 pairs, 0.544 um
     - every 6.25 um
     - 1.44%
     - 1.31%

The grid of v4 went into run tF, and tF's sign-off failed the kit's DRC
deck on it::

  FAIL  drc          3 of 4 items passed, 2640 s
        fail rule/M7.W.2: 82 of 'Max. horizontal width of M7 : 640nm' at (252.58, 185.50) in svr_top, ...

The deck allows M7 up to 0.64 um wide and no even multiple of 32 nm
(M7.W.2, M7.W.3). The committed grid (``flow/top/pdn.tcl``) is therefore v2:
M7 pairs of 0.544 um straps, tB's width, at a spacing of 0.36 um,
straddling each slice's middle at a pitch of 11.232 um (a tenth of the slice
pitch), M8 straps of 1.6 um every 6.25 um, and M9 as in tB, so the top's
power settings stay valid. The trial figures are the project's own solve,
not sign-off's; sign-off's figures for the built grid are in the top's whole
run of stepping A (see ``runs/table.rst``).

Result in sign-off
------------------

The whole run top-a (``runs/signoff-top-a.txt``), on run tH's layout with
this grid and every slice drawing the 55.86 mW of slice-a, gave::

  PASS  ir           2 of 2 items passed, 2889 s

with 1.546% on VDD (10.8 mV at ``u_slice7``) and 1.408% on VSS (9.85 mV at
``u_slice5``), against the trial's 1.52% and 1.39%. The slice's own drop at
its own power is 0.303% on VDD and 0.262% on VSS (slice-a), so the two levels
together give 1.85% on VDD and 1.67% on VSS, within the specification's 3%.
B's top (top-b) gave 1.549% and 1.410%, and B's slice 0.285% and 0.251%.
