Runs
====

One row for each run of the flow that decided something. WNS, TNS and hold
are at SS with 5% OCV and 27 ps of setup uncertainty (8 ps for hold), with
ideal clocks before the clock tree. From the clock tree on, WNS is sign-off's
setup slack at SS and hold its hold slack at FF, on extracted wires. Cells are placed standard cells without
taps, fill and decap. Area is the standard-cell area without taps. From the
clock tree on, utilization includes the clock and hold cells.
Utilization follows the specification's definition. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
     - record
   * - s1
     - slice
     - detailed placement
     - +75.7
     - 0
     - -8.2
     - -
     - -
     - 17,919
     - 2,752.5
     - 36.0%
     - Slice outline at first placement
   * - s2
     - slice
     - global route
     - -23.8
     - -23.8
     - -7.9
     - 9 edges
     - -
     - 18,090
     - 2,710.6
     - 44.6%
     - Slice outline at first placement
   * - c1
     - slice
     - sign-off (whole)
     - +60.9
     - 0
     - +11.7
     - 0
     - 0
     - 22,271
     - 3,014.3
     - 49.6%
     - Slice clock tree and routing
   * - c2
     - slice
     - sign-off (whole)
     - +44.4
     - 0
     - +12.1
     - 0
     - 0
     - 22,525
     - 3,023.6
     - 49.7%
     - Slice clock tree and routing
   * - c3
     - slice
     - sign-off (whole)
     - +45.2
     - 0
     - +12.1
     - 0
     - 0
     - 22,194
     - 3,000.4
     - 49.4%
     - Slice clock tree and routing
   * - c4
     - slice
     - sign-off (layout, timing)
     - +59.8
     - 0
     - +12.0
     - 0
     - 0
     - 22,018
     - 2,999.9
     - 49.4%
     - Slice clock tree and routing
   * - t1
     - top
     - detailed placement
     - +24.0
     - 0
     - +7.7 (SS)
     - -
     - -
     - 26,963
     - 4,190.6
     - 8.2%
     - Top clock trees and routing
   * - t1
     - top
     - sign-off (whole)
     - +35.1
     - 0
     - +7.6
     - 0
     - 0
     - 31,912
     - 4,503.5
     - 8.8%
     - Top clock trees and routing
   * - t2
     - top
     - route (trial)
     - +32.1
     - 0
     - +4.7
     - 0
     - 0
     - 29,684
     - 4,337.5
     - 8.5%
     - Top clock trees and routing
   * - t4
     - top
     - route (trial)
     - +33.6
     - 0
     - +3.1
     - 0
     - 0
     - 27,387
     - 4,334.7
     - 8.5%
     - Top clock trees and routing
   * - t7
     - top
     - sign-off (whole)
     - +43.9
     - 0
     - +4.6
     - 0
     - 0
     - 29,061
     - 4,487.7
     - 8.8%
     - Top clock trees and routing
   * - t9
     - top
     - sign-off (timing)
     - +42.9
     - 0
     - +4.9
     - 0
     - 0
     - 29,266
     - 4,602.8
     - 9.0%
     - Top clock trees and routing
   * - tA
     - top
     - route (trial)
     - +13.0
     - 0
     - +5.1
     - 0
     - 0
     - 30,400
     - 4,739.7
     - 9.3%
     - Top clock trees and routing
   * - tB
     - top
     - sign-off (whole)
     - +28.1
     - 0
     - +3.6
     - 0
     - 0
     - 31,085
     - 4,735.3
     - 9.3%
     - Top static drop
   * - tC
     - top
     - sign-off (power, drop; trial)
     - +22.9 (flow)
     - 0
     - +5.1 (flow)
     - 0
     - 0
     - 31,037
     - -
     - 9.2%
     - Top static drop
   * - c5
     - slice
     - route (flow)
     - +48.8
     - 0
     - +12.6
     - 3
     - 0
     - 19,798
     - 2,875.6
     - 47.3%
     - Hold at its cause
   * - tD
     - top
     - drop breakdown (tB's layout)
     - -
     - -
     - -
     - -
     - -
     - 31,085
     - -
     - -
     - Top grid from the drop's breakdown
   * - tE
     - top
     - grid trials v1 to v5 (tB's layout)
     - -
     - -
     - -
     - -
     - -
     - 31,085
     - -
     - -
     - Top grid from the drop's breakdown
   * - tF
     - top
     - sign-off (whole, failed drc and clocks)
     - +2.2 (flow)
     - 0
     - +5.2 (flow)
     - -
     - 0
     - 29,547
     - 4,518.7
     - 8.8%
     - Hold at its cause
   * - tG
     - top
     - route (trial)
     - +3.2
     - 0
     - +5.5
     - -
     - 0
     - 29,580
     - 4,524.4
     - 8.8%
     - Hold at its cause
   * - tH
     - top
     - route (flow)
     - +37.6
     - 0
     - +4.8
     - -
     - 0
     - 27,614
     - 4,446.2
     - 8.7%
     - Hold at its cause
   * - B-s1
     - slice, B
     - sign-off (whole)
     - +26.6
     - 0
     - +12.2
     - 2
     - 0
     - 22,880
     - 3,190.4
     - 52.5%
     - Stepping B
   * - B-t1
     - top, B
     - route (flow)
     - +2.4
     - 0
     - +4.1
     - -
     - 0
     - 32,516
     - 5,151.4
     - 10.1%
     - Stepping B
   * - tI
     - top
     - route (flow)
     - +16.2
     - 0
     - +5.5
     - -
     - 0
     - 27,678
     - 4,383.1
     - 8.6%
     - Input hold margin and B's area trials
   * - B-t2
     - top, B
     - route (flow)
     - +1.5
     - 0
     - +5.2
     - -
     - 0
     - 32,211
     - 5,095.0
     - 10.0%
     - Input hold margin and B's area trials
   * - top-a (tI)
     - top
     - sign-off (whole, --record), layout of tI
     - +18.4
     - 0
     - +4.7
     - -
     - 0
     - 27,678
     - 4,383.1
     - 8.6%
     - Input hold margin and B's area trials; SIGNOFF PASS
   * - top-b (B-t2)
     - top, B
     - sign-off (whole, --record), layout of B-t2
     - -1.7
     - -1.7
     - +5.0
     - -
     - 0
     - 32,211
     - 5,095.0
     - 10.0%
     - Input hold margin and B's area trials; SIGNOFF FAIL (slack)
   * - tJ
     - top
     - route (flow)
     - +17.2
     - 0
     - +5.3
     - -
     - 0
     - 27,761
     - 4,415.7
     - 8.6%
     - Input hold margin and B's area trials
   * - B-t3
     - top, B
     - route (flow)
     - +5.5
     - 0
     - +5.2
     - -
     - 0
     - 32,091
     - 5,046.6
     - 9.9%
     - Input hold margin and B's area trials
   * - B-u1
     - slice, B
     - detailed placement (trial: synthesis effort)
     - -18.4
     - -31.3
     - -2.3
     - -
     - -
     - 20,166
     - 2,970.1
     - 48.86%
     - Input hold margin and B's area trials
   * - B-u2
     - slice, B
     - detailed placement (trial: code words not scanned)
     - -21.0
     - -21.0
     - -3.3
     - -
     - -
     - 20,626
     - 2,968.0
     - 48.83%
     - Input hold margin and B's area trials
   * - B-u3
     - slice, B
     - detailed placement (trial: registers merged)
     - +27.1
     - 0
     - -2.0
     - -
     - -
     - 20,559
     - 2,972.2
     - 48.90%
     - Input hold margin and B's area trials
   * - B-u2+u3
     - slice, B
     - detailed placement (trial: both)
     - +9.2
     - 0
     - -3.4
     - -
     - -
     - 20,765
     - 2,960.9
     - 48.71%
     - Input hold margin and B's area trials
   * - B-s2
     - slice, B
     - detailed placement
     - -39.4
     - -147.2
     - -2.4
     - -
     - -
     - 19,984
     - 2,910.5
     - 47.9%
     - B's slice within 48% and B's top at release 1.1
   * - B-v1
     - slice, B
     - detailed placement (trial: codes 0 and 1 as bounds)
     - -60.4
     - -252.0
     - -2.2
     - -
     - -
     - 20,203
     - 2,924.8
     - 48.1%
     - B's slice within 48% and B's top at release 1.1
   * - B-v2
     - slice, B
     - detailed placement (trial: bitwise range compare)
     - +37.4
     - 0
     - -3.3
     - -
     - -
     - 20,779
     - 2,948.9
     - 48.5%
     - B's slice within 48% and B's top at release 1.1
   * - B-v3
     - slice, B
     - detailed placement (trial: code 1 pass register)
     - +7.6
     - 0
     - -2.2
     - -
     - -
     - 20,064
     - 2,913.7
     - 47.9%
     - B's slice within 48% and B's top at release 1.1
   * - B-v4
     - slice, B
     - detailed placement (trial: list bit in signed bit)
     - +45.8
     - 0
     - -2.3
     - -
     - -
     - 20,158
     - 2,927.1
     - 48.2%
     - B's slice within 48% and B's top at release 1.1
   * - B-v5
     - slice, B
     - detailed placement (trial: codes against the key)
     - +15.8
     - 0
     - -2.4
     - -
     - -
     - 19,861
     - 2,920.0
     - 48.0%
     - B's slice within 48% and B's top at release 1.1
   * - B-t4
     - top, B
     - route (flow), before the ECO stage
     - -0.5
     - -0.5
     - +5.3
     - -
     - 0
     - 30,559
     - 4,974.2
     - 9.7%
     - B's slice within 48% and B's top at release 1.1
   * - B-t5
     - top, B
     - ECO stage and finish (flow)
     - +12.7
     - 0
     - +5.3
     - -
     - 0
     - 30,559
     - 4,974.4
     - 9.7%
     - B's slice within 48% and B's top at release 1.1
   * - B-t3x
     - top, B
     - route (flow), trial: B-t3 with one more balance buffer
     - +1.4
     - 0
     - +5.3
     - -
     - -
     - -
     - -
     - -
     - B's slice within 48% and B's top at release 1.1
   * - slice-a
     - slice
     - sign-off (whole, --record), layout of c5
     - +55.1
     - 0
     - +12.1
     - 3
     - 0
     - 19,798
     - 2,875.6
     - 47.3%
     - Hold at its cause; signoff-slice-a.txt
   * - top-a
     - top
     - sign-off (whole, --record), layout of tJ
     - +18.4
     - 0
     - +5.1
     - -
     - 0
     - 27,761
     - 4,415.7
     - 8.6%
     - Input hold margin and B's area trials; signoff-top-a.txt
   * - slice-b
     - slice, B
     - sign-off (whole, --record), layout of B-s2
     - +53.1
     - 0
     - +12.1
     - 27
     - 0
     - 22,339
     - 3,117.0
     - 51.3%
     - B's slice within 48% and B's top at release 1.1; signoff-slice-b.txt
   * - top-b
     - top, B
     - sign-off (whole, --record), layout of B-t5
     - +14.1
     - 0
     - +4.8
     - -
     - 0
     - 30,559
     - 4,974.4
     - 9.7%
     - B's slice within 48% and B's top at release 1.1; signoff-top-b.txt
   * - top-a-eco1
     - top
     - sign-off (whole, --record), ECO 1 on tJ
     - +18.4
     - 0
     - +5.1
     - -
     - 0
     - 28,100
     - 4,456.8
     - 8.7%
     - ECO 1 on the released tops (with the released slices; the excerpt now holds the run with the changed slices)
   * - top-a-eco1 leaf trial
     - top
     - sign-off (whole, --record), ECO 1 on tJ with flop-only leaves of eight sinks or more, not kept
     - +17.2
     - 0
     - +4.3
     - -
     - 0
     - 28,062
     - 4,453
     - 8.7%
     - ECO 1 on the released tops, Clock leaves (clock slew 61.0 ps at TT against 60); signoff-top-a-eco1-leaf-trial.txt
   * - top-b-eco1
     - top, B
     - sign-off (whole, --record), ECO 1 on B-t5
     - +13.9
     - 0
     - +4.8
     - -
     - 0
     - 30,841
     - 5,010.6
     - 9.8%
     - ECO 1 on the released tops (with the released slices; the excerpt now holds the run with the changed slices)
   * - slice-a-eco1
     - slice
     - sign-off (whole, --record), ECO 1 on c5
     - +55.1
     - 0
     - +12.1
     - -
     - 0
     - 19,823
     - 2,878.1
     - 47.3%
     - ECO 1 on the released slices; signoff-slice-a-eco1.txt
   * - slice-b-eco1
     - slice, B
     - sign-off (whole, --record), ECO 1 on B-s2
     - +50.8
     - 0
     - +12.1
     - -
     - 0
     - 22,364
     - 3,119.6
     - 51.3%
     - ECO 1 on the released slices; signoff-slice-b-eco1.txt
   * - top-a-eco1, changed slices
     - top
     - sign-off (whole, --record), ECO 1 on tJ with the changed slices
     - +18.4
     - 0
     - +5.1
     - -
     - 0
     - 28,100
     - 4,456.8
     - 8.7%
     - ECO 1 on the released slices; signoff-top-a-eco1.txt
   * - top-b-eco1, changed slices
     - top, B
     - sign-off (whole, --record), ECO 1 on B-t5 with the changed slices
     - +13.9
     - 0
     - +4.8
     - -
     - 0
     - 30,841
     - 5,010.6
     - 9.8%
     - ECO 1 on the released slices; signoff-top-b-eco1.txt
   * - B-r1
     - slice, B
     - detailed placement, revision 1 from its RTL (trial)
     - -31.8
     - -42.8
     - -2.1
     - -
     - -
     - 21,001
     - 2,911.0
     - 47.9%
     - B-LP: power of stepping B at revision 1 (b-lp-power.rst)
   * - B-LP0
     - slice, B-LP
     - detailed placement, memory gates only
     - -156.5
     - -3,500.3
     - -2.3
     - -
     - -
     - 21,348
     - 2,925.2
     - 48.1%
     - b-lp-power.rst
   * - B-LP1
     - slice, B-LP
     - detailed placement with the repeated row bits; clock tree stage
       stopped in scan reordering, then the gates drove the memories alone
     - -7.3
     - -9.9
     - -2.3
     - -
     - -
     - 21,170
     - 2,917.6
     - 48.0%
     - b-lp-power.rst
   * - B-LP
     - slice, B-LP
     - sign-off (whole, --record), B-LP1's placement with a buffer behind
       each memory gate
     - +40.1
     - 0
     - +12.0
     - -
     - 0
     - 22,557
     - 3,139.6
     - 51.7%
     - b-lp-power.rst; signoff-slice-b-lp.txt
   * - B-LP top 1
     - top, B-LP
     - sign-off (whole, --record); flat hold at FF -5.0 ps
     - +21.3
     - 0
     - +3.8
     - -
     - 0
     - 32,931
     - 5,111.7
     - 10.0%
     - b-lp-power.rst
   * - B-LP top
     - top, B-LP
     - sign-off (whole, --record), input paths repaired to 20 ps of hold
     - +20.9
     - 0
     - +4.5
     - -
     - 0
     - 32,639
     - 5,119.5
     - 10.0%
     - b-lp-power.rst; signoff-top-b-lp.txt
   * - slice-a-eco2
     - slice
     - sign-off (whole, --record), ECO 2 on c5 with ECO 1
     - +55.2
     - 0
     - +12.1
     - -
     - 0
     - 19,838
     - 2,879.9
     - 47.4%
     - eco2.rst; signoff-slice-a-eco2.txt
   * - slice-b-eco2
     - slice, B
     - sign-off (whole, --record), ECO 2 on B-s2 with ECO 1
     - +51.7
     - 0
     - +12.1
     - -
     - 0
     - 22,379
     - 3,121.4
     - 51.3%
     - eco2.rst; signoff-slice-b-eco2.txt
   * - slice-b-lp-eco2
     - slice, B-LP
     - sign-off (whole, --record), ECO 2 on B-LP
     - +40.4
     - 0
     - +12.0
     - -
     - 0
     - 22,572
     - 3,141.4
     - 51.7%
     - eco2.rst; signoff-slice-b-lp-eco2.txt
   * - top-a-eco2 1
     - top
     - sign-off (whole, --record), tJ with ECO 1 and ECO 2's slices, frozen
       against itself; frozen and goals in error, the other 28 checks passed
       (its report was overwritten by the next run, so its figures are not kept)
     - -
     - -
     - -
     - -
     - -
     - 28,100
     - -
     - -
     - eco2.rst
   * - top-a-eco2
     - top
     - sign-off (whole, --record), tJ with ECO 1 and ECO 2's slices
     - +18.4
     - 0
     - +5.1
     - -
     - 0
     - 28,100
     - 4,456.8
     - 8.7%
     - eco2.rst; signoff-top-a-eco2.txt
   * - top-b-eco2
     - top, B
     - sign-off (whole, --record), B-t5 with ECO 1 and ECO 2's slices
     - +13.9
     - 0
     - +4.8
     - -
     - 0
     - 30,841
     - 5,010.6
     - 9.8%
     - eco2.rst; signoff-top-b-eco2.txt
   * - top-b-lp-eco2
     - top, B-LP
     - sign-off (whole, --record), B-LP's top with ECO 2's slice
     - +20.9
     - 0
     - +4.5
     - -
     - 0
     - 32,639
     - 5,119.5
     - 10.0%
     - eco2.rst; signoff-top-b-lp-eco2.txt
