Runs
====

Every run below was timed at SS (WC) with the 5% derates, 10% on the RAMs and 30 ps of setup uncertainty. Placed runs were timed with ideal clocks on placement parasitics, and their hold is the worst at FF (BC) before any hold repair. Routed runs were timed by sign-off on extracted parasitics with propagated clocks, and their hold is the worst at FF after repair.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - bank placement
     - 185fba7
     - ``tss_bank``
     - placement
     - +30.9
     - 0
     - -4.6
     - not routed
     - not routed
     - 70.4 x 43.7 um, 52.7%
     - ``place_bank.rst``
   * - first top placement, 32 entries
     - uncommitted, after b01c6cf
     - ``tss_top``
     - placement
     - -682.5
     - -1,586.1
     - not read
     - not routed
     - not routed
     - 25,705 um2 of cells, 70%
     - ``place_top_registered.rst``
   * - top placement, 20 entries
     - 185fba7
     - ``tss_top``
     - placement
     - -699.5
     - -1,381.6
     - +1.5
     - not routed
     - not routed
     - 223.3 x 171.7 um, 69.6%
     - ``place_top.rst``
   * - the same, after a setup repair pass
     - 185fba7
     - ``tss_top``
     - placement repair
     - -386.5
     - -957.0
     - +1.5
     - not routed
     - not routed
     - 223.3 x 171.7 um, 69.6%
     - ``place_top.rst``
   * - top placement, registered RAM writes
     - 0a37fd9
     - ``tss_top``
     - placement
     - -492.2
     - -827.9
     - -11.6
     - not routed
     - not routed
     - 224.2 x 172.3 um, 69%
     - ``place_top_registered.rst``
   * - the same, after a setup repair pass
     - 0a37fd9
     - ``tss_top``
     - placement repair
     - -278.3
     - -516
     - not read
     - not routed
     - not routed
     - 224.2 x 172.3 um, 69.1%
     - ``place_top.rst``
   * - bank clock tree, RAM clocks on the nearest leaf
     - b0e5d1b
     - ``tss_bank``
     - clock tree repair, stopped (RSZ-0060)
     - -9.7
     - -0.010
     - -88.6
     - not routed
     - not routed
     - 70.4 x 43.7 um
     - ``route_bank.rst``
   * - bank route, run 1
     - b0e5d1b
     - ``tss_bank``
     - GDS
     - -0.8
     - -0.001
     - +8.6
     - 0
     - 0
     - 70.4 x 43.7 um, 53.9%
     - ``route_bank.rst``
   * - bank route, run 2
     - b0e5d1b
     - ``tss_bank``
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 1 (M6)
     - not routed
     - 70.4 x 43.7 um
     - ``route_bank.rst``
   * - the same, 10% of M6 held back
     - b0e5d1b
     - ``tss_bank``
     - GDS
     - -1.6
     - -0.002
     - +7.7
     - 0
     - 0
     - 70.4 x 43.7 um, 53.8%
     - ``route_bank.rst``
   * - bank route, run 3 and official run
     - b0e5d1b
     - ``tss_bank``
     - GDS and views
     - +13.2
     - 0
     - +8.1
     - 0
     - 0
     - 70.4 x 43.7 um, 53.8%
     - ``route_bank.rst``
   * - top placement, shortened paths
     - 86e45b5
     - ``tss_top``
     - placement
     - -99.4
     - -13.1
     - -8.7
     - not routed
     - not routed
     - 229.8 x 176.6 um, 66.4%
     - ``place_top_merged.rst``
   * - the same, after a repair pass at placement
     - 86e45b5
     - ``tss_top``
     - placement repair
     - -2.8
     - -0.022
     - -0.1 (after hold repair)
     - not routed
     - not routed
     - 229.8 x 176.6 um, 66.5%
     - ``place_top_merged.rst``
   * - bank route, scan enable constrained
     - e45b3ba
     - ``tss_bank``
     - GDS and views, sign-off
     - +32.5
     - 0
     - +8.0
     - 0
     - 0
     - 70.4 x 43.7 um, 54.0%
     - ``route_bank.rst``
   * - top global route, port buffers below their pins
     - 86e45b5
     - ``tss_top``
     - global route, stopped
     - -21.3 after the tree
     - -0.077
     - not read
     - 427 after 30 iterations
     - not routed
     - 245.4 x 188.5 um
     - ``route_top.rst``
   * - the same, port nets kept from repair
     - 86e45b5
     - ``tss_top``
     - global route, stopped
     - -13.6 after the tree
     - -0.053
     - not read
     - 638 after 25 iterations
     - not routed
     - 245.4 x 188.5 um
     - ``route_top.rst``
   * - the same, M6 blocked at the top instead of in the abstract
     - 86e45b5
     - ``tss_top``
     - global route
     - -16.5 after repair at global route
     - -0.055
     - 5 ps margin met after repair
     - 0
     - 50,516 after the first detailed pass, 11,540 after the second (stopped in the third)
     - 245.4 x 188.5 um
     - ``route_top.rst``
   * - bank route, rebuilt from the committed files on a new machine
     - d165292
     - ``tss_bank``
     - GDS and whole sign-off run (SIGNOFF PASS)
     - +32.5
     - 0
     - +8.0
     - 0
     - 0
     - 70.4 x 43.7 um, 54.0%
     - ``route_bank.rst``
   * - top, second pass from synthesis, placement spread
     - d165292
     - ``tss_top``
     - global route
     - -89.0 after repair at global route
     - -0.254
     - 5 ps margin met after repair
     - 0 after 9 extra iterations
     - not routed
     - 245.4 x 188.5 um, 58%
     - ``route_top.rst``
   * - top, third pass, frozen RTL
     - 13e0340
     - ``tss_top``
     - detailed route; the ECO stopped
     - -72.8 routed and extracted, before the ECO, the flow's timer and not sign-off (+0.007 after repair at global route)
     - not read after the renaming (-12.1 on the first, partly unread extraction)
     - -17.8 routed, before the ECO
     - 0 after 10 extra iterations
     - 0 router violations after 12 iterations (43,096 after the first); no DRC deck run
     - 245.4 x 189.0 um
     - ``route_top.rst``
   * - top, third pass, frozen RTL, ECO by threshold swaps, final and GDS
     - 13e0340
     - ``tss_top``
     - GDS and whole sign-off run (SIGNOFF FAIL: rtl, power, ir, levels fail; gatesim, size, slack, clocks, electrical open)
     - -13.4 (sign-off; -72.8 routed before the ECO)
     - -0.046
     - -23.4 at FF in func, -39.6 in shift
     - 0 after 10 extra iterations
     - 0 router violations; sign-off's DRC deck passes (95 of 475 windows), LVS trace passes
     - 245.4 x 189.0 um, 61.6%
     - ``route_top.rst``
   * - top, fourth pass, frozen RTL, scan chains by clock gate, M2 and M3 held back more
     - 13e0340
     - ``tss_top``
     - global route; the detailed route stopped in its second iteration
     - +19.3 after repair at global route (the flow's timer, global-route parasitics, 30 ps margin sought)
     - 0 against the margin but one endpoint
     - hold met to the 10 ps margin at global route; not routed
     - 0 after 14 extra iterations
     - 35,085 router violations after the first iteration (42 min), 26,832 halfway through the second; not finished
     - 245.4 x 189.0 um, 94,010 instances after the tree
     - ``route_top.rst``
   * - top, fourth pass rebuilt on a new machine, routed, ECO for timing and slews, final and GDS
     - 13e0340
     - ``tss_top``
     - GDS and whole sign-off run (SIGNOFF OPEN, 24 passed; gatesim, size, power, ir and electrical open)
     - +2.6 (sign-off; -21.0 routed before the ECO, the flow's timer)
     - 0
     - +3.3 at FF, func and shift
     - 0 after 14 extra iterations
     - 0 router violations after 8 iterations (35,085 after the first), 1 h 48 min; sign-off's DRC deck passes (95 of 475 windows), LVS trace passes
     - 245.4 x 189.0 um, 60.8%, 94,931 instances
     - ``route_top.rst``
   * - top, fifth pass, frozen RTL, dense power grid, RAM straps to M8, bank input slews limited in the views, 25% slew margin
     - 13e0340
     - ``tss_top``
     - GDS and whole sign-off run (SIGNOFF FAIL: slack, clocks fail; gatesim, size, power, ir and electrical open)
     - -61.7 (sign-off; -103.5 routed before the ECO, the flow's timer; +8.7 after repair at global route, -57.5 in the global route's own report)
     - -0.808
     - +4.9 at FF, func and shift
     - 0 after 19 extra iterations
     - 0 router violations after 8 iterations (35,867 after the first), 2 h 32 min; sign-off's DRC deck passes, LVS trace passes
     - 245.4 x 189.0 um, 61.2%, 96,549 instances
     - ``route_top.rst``
   * - top at 2 to 1, first run, M2 to M7, RAM pairs level with the spine
     - 77f8926
     - ``tss_top``
     - global route, stopped without converging
     - -69.8 after the tree's repair (the flow's timer, placement parasitics)
     - -14.6
     - met at the tree (10 ps margin)
     - 10,154 cells after ten extra iterations, nearly all horizontal
     - not routed
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1
     - ``outline_top.rst``
   * - top at 2 to 1, second run, M2 to M8 (against the requirements, which keep M8 for power), half the M8 straps, RAM pairs beside the lower banks
     - 77f8926
     - ``tss_top``
     - global route converged; its repair stopped
     - -82.2 after the tree's repair; -320.0 at the start of the global route's repair (calibrated estimate, 30 ps margin sought)
     - -27.7 after the tree's repair
     - met at the tree (10 ps margin)
     - 0 after 21 extra iterations, 1,530,669 um of wire
     - not routed
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1
     - ``outline_top.rst``
   * - top at 2 to 1, third run, M2 to M7, 20% of M2 held back, stored flow signatures
     - 284c29d
     - ``tss_top``
     - global route, stopped with 39 overflows after 30 extra iterations (GRT-0116)
     - -240.0 at placement (ideal clocks); -49.0 after the tree's repair; -524.8 on a trial global route (calibrated estimate, no repair)
     - -6.9 after the tree's repair
     - met at the tree (10 ps margin)
     - 39 after 30 extra iterations (a trial without pin access: 2)
     - not routed
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1
     - ``outline_top.rst``
   * - top at 2 to 1, fourth run, M2 to M7, SLVT allowed, both descriptor RAM pairs in the east flank
     - 284c29d
     - ``tss_top``
     - global route converged, setup and hold repaired; detailed route stopped with 62 violations, no routed database
     - -140.2 at placement (ideal clocks); +0.2 after the tree's repair; -101.5 at the start of the global route's repair, +30.2 after both repairs (calibrated estimate)
     - 0.0 after the global route's repair
     - met at the global route (10 ps margin)
     - 0 after 5 extra iterations, 1,333,831 um
     - 62 router violations after 14 iterations (62,926 after the first), stopped after 5 h 41 min on 12 threads, 44.3 GB at its peak
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1; 99,693 cells, 12.6% SLVT
     - ``outline_top.rst``
   * - top at 2 to 1, fifth run: the fourth run rebuilt, pin-dense cells padded and the densest tiles' M2 to M4 held back at the global route
     - 284c29d
     - ``tss_top``
     - global route converged, setup and hold repaired; detailed route stopped in its second iteration, no routed database
     - +0.2 after the tree's repair; -157.4 at the start of the global route's repair, -15.3 at the end of the stage (calibrated estimate)
     - not read
     - met by the global route's hold repair (10 ps margin); not read after the second setup repair
     - 0 after 10 extra iterations, 1,362,805 um
     - 64,353 router violations after the first iteration (80 min on 12 threads); stopped at 40% of the second, 2 h 12 min in
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1; 100,296 cells, 12.8% SLVT
     - ``outline_top.rst``
   * - top at 2 to 1, sixth run: the RTL of the way queue's order and the reset's ready and grant
     - f421482
     - ``tss_top``
     - tree; global route not converged with 40% or 30% of M2 to M4 held back in the densest tiles, both stopped, no database
     - +0.1 after the tree's repair (worst at the way queue's push register); not read at the global route
     - not read
     - met by the tree's hold repair (10 ps margin; 2,503 buffers and 650 in chains)
     - 17 to 50 horizontal overflows after 10 to 25 extra iterations, at the spine's west mouth and at x 125 to 130 um
     - not routed
     - 304.56 x 152.28 um, 2.00 to 1; 94,465 cells synthesized
     - ``outline_top.rst``
   * - top at 2 to 1, seventh run: the sixth run's top without the hot tiles' share at the global route
     - f421482
     - ``tss_top``
     - global route converged, setup and hold repaired; detailed route's first iteration, written as a part
     - +0.1 after the tree's repair; -152.2 at the start of the global route's repair, +30.0 at the end of the stage after three rounds (calibrated estimate)
     - 0.0 at the end of the global route's stage
     - met by the global route's hold repair (10 ps margin; 129 buffers and 317 in chains); -21.8 ps after the setup rounds, read outside the flow
     - 0 after 7 extra iterations, 1,411,991 um
     - 73,915 router violations after the first iteration (46 min on 12 threads, 40.5 GB at its peak), a quarter of those located in the spine's west half
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1; 104,392 cells, 12.1% SLVT
     - ``outline_top.rst``
   * - top at 2 to 1, seventh run: detailed route in steps, first part
     - f421482
     - ``tss_top``
     - detailed route, part of seven steps (218 min on 12 threads, 47.0 GB at its peak), written, not finished
     - not read
     - not read
     - -21.8 ps after the setup rounds, read outside the flow, left to the ECO
     - 0 after 7 extra iterations, 1,411,991 um
     - 1,156 router violations after seven steps, 1,037 of them in x 110 to 130 um, y 60 to 80 um
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1
     - ``outline_top.rst``
   * - top at 2 to 1, seventh run: detailed route in steps, second part
     - f421482
     - ``tss_top``
     - detailed route, part of ten steps after the first (174 min on 11 threads, 47.6 GB at its peak in a try on 12 threads that was killed for memory), written, not finished
     - not read
     - not read
     - -21.8 ps after the setup rounds, read outside the flow, left to the ECO
     - 0 after 7 extra iterations, 1,411,991 um
     - 286 router violations after 17 steps in all, 280 of them in x 100 to 140 um, y 60 to 80 um
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1
     - ``outline_top.rst``
   * - top at 2 to 1, seventh run: detailed route in steps, third part
     - f421482
     - ``tss_top``
     - detailed route, stopped by hand after its first step (mode 3, 40.6 min on 11 threads), nothing written; the second part stays the latest
     - not read
     - not read
     - -21.8 ps after the setup rounds, read outside the flow, left to the ECO
     - 0 after 7 extra iterations, 1,411,991 um
     - 1,222 router violations after that step, from the second part's 286
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1
     - ``outline_top.rst``
   * - top at 2 to 1, seventh run rebuilt from the committed files on a new machine (flow of commit 2c2128a)
     - f421482
     - ``tss_top``
     - global route as in the seventh run; detailed route, part of 3 steps (181 min on 11 threads), written, not finished
     - +0.1 after the tree's repair; +30.0 at the end of the global route's stage after three rounds (calibrated estimate), as in the seventh run
     - 0.0 at the end of the global route's stage
     - met by the global route's hold repair (10 ps margin; 317 buffers in chains at 218 endpoints); not read after the setup rounds
     - 0 after 7 extra iterations, 1,411,991 um
     - 73,915 router violations after step 0, as in the seventh run; 23,672 after 3 steps
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1
     - ``outline_top.rst``
   * - top at 2 to 1, eighth run: the fault window thinned to 70% for the global placement (``make top-grt FLOW_CORES=3``, flow of commit 737ad5f; a scratch trial before it gave the same figures)
     - f421482
     - ``tss_top``
     - global route converged, setup and hold repaired; not routed
     - -4.7 after the tree's repair; +30.2 at the end of the global route's stage after four rounds (calibrated estimate)
     - not read
     - met by the global route's hold repair (10 ps margin; 287 buffers in chains at 189 endpoints); not read after the setup rounds
     - 0 after 10 extra iterations, 1,413,272 um
     - not routed
     - 304.56 x 152.28 um, 46,378 um2, 2.00 to 1
     - ``outline_top.rst``

The calibration of the global route's estimate against the fifth pass's extraction is recorded in ``rc_calibration.rst``.
