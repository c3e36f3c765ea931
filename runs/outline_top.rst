Top at 2 to 1
=============

The sixth pass rebuilt the top on the outline that the revised plan gives: a die twice as wide as it is tall, the four banks in two rows in its middle, and the top's logic in a spine between the bank rows and in two flanks beside them. It ran from synthesis to the global route four times, twice on the RTL of commit 77f8926 and twice on that of commit 284c29d. The fourth run, with SLVT allowed and both descriptor RAM pairs in the east flank, is the first whose global route converges on M2 to M7 with setup met to the margin. No run reached a detailed route, so no ECO, final stage or sign-off run was made on this outline, and the routed figures of the README are still those of the fifth pass (``route_top.rst``). The second run routed signals on M8, which the requirements and the specification's routing limit keep for power; its convergence therefore does not count. Every timing figure below is at SS (WC) with the flow's timer.

Inputs
------

The RTL is commit 77f8926, which duplicates each request queue's valid bits for each group of five scoreboard entries (the fifth pass's sign-off timing report was its reason). The bench passes its 16 items with the same figures (1.688 switches per cycle, 13 cycles), coverage and mutants pass (``signoff run signoff/tss_top.toml --only lock,design,coverage,mutants``), and the synthesized netlist holds all 32 copies. It has 92,671 cells, against 86,883 for the frozen RTL. Two mutants survived in the new logic: one was killed by a new directed part of the bench run ``test=ways`` (commit a696015), and the other is equivalent, since a core's current type is never the unused code 3 (README, Open).

The flow is that of commits 0f2a18a to d253661 for the first run and a037384 for the second. The bank is the one signed off before (its stamp matched).

Floorplan and placement
-----------------------

The outline script (``flow/tss_top/outline.tcl``) sizes the die from the cells at the spine's utilization, caps it at the specification's 46,400 um2 and shapes it at 2 to 1::

    outline: cells 13692.3 um2, rams 1641.8 um2, bank 70.416 x 43.740 um, spine 62.64 um, die 304.560 x 152.280 um (2.00 to 1, 46378 um2), spine utilization 0.471

Three placements were read (``make top-paths``, ideal clocks, placement parasitics, before any timing repair; ``make top-units``):

.. list-table::
   :header-rows: 1

   * - descriptor RAM pairs
     - setup WNS (ps)
     - TNS (ns)
     - worst unit
     - scoreboard registers in the spine
   * - against the die's outer edges, 273 um apart
     - -289.0
     - -120.3
     - ``u_desc``, candidate row
     - 3,036 of 4,238 (global placement)
   * - in the flanks beside the bank rows, level with the spine
     - -205.1
     - -129.1
     - ``u_desc``, candidate row
     - 2,953
   * - beside the lower bank row (second run)
     - -286.1
     - not read
     - ``u_desc``, fetch to parity
     - 3,422

In all three the placer put the admission lanes, the request registers and the core state in the flanks, the cores of ports 0 and 1 in the west one and those of ports 2 and 3 in the east one, and nearly all of the scoreboard in the spine. The request registers are therefore not at the scoreboard, as the plan asks (design review R16), and the cone from the core state through admission into the scoreboard's hazard matrix crosses from a flank into the spine. No fence was used, since only registers keep their unit's name in the flattened netlist.

.. image:: pictures/tss_top_place_pass6b.png

The picture is the second run's placed top (``3_place.odb``, ``flow/picture.tcl``).

Clock tree
----------

On the fifth pass's final top (``6_final.odb`` and ``6_final.spef`` read in a scratch session, SS), one ``BUFx12f`` at the spine's centre drove the four bank port buffers over a net of 72.5 fF, and the stage through each port buffer took 52.9 ps (``u_bank0``), 67.8 ps (``u_bank2``), 105.3 ps (``u_bank3``) and 119.5 ps (``u_bank1``), most of it in that net's routed branches. The tree of the first run took 31.5 minutes. The four bank clock ports now hang on an H from the spine's centre and arrive within 0.4 ps of each other on the tree's estimate (140.2 to 140.6 ps), where the fifth pass's routed ports were 61 ps apart. Leaves are at most 30 um across. With the leaf-split threshold at 40 ps the tree stage split 484 leaves, and at 50 ps 232 (7 in the fifth pass).

``make check-clock-table`` on the tree's database (netlist and placement parasitics written by ``scripts/level_views.tcl``) reads the bank ports at 335.7 to 336.9 ps and the bank flops at 477.9 to 508.5 ps, but the top's flops from 459.1 to 685.6 ps, so 226.4 ps of skew and 685.6 ps of insertion, both misses. On the flow's own clock wire model the top's flops span 414.0 to 509.4 ps, the latest ones behind split leaves of the scoreboard's gated entries 0, 4 and 16. The fifth pass read 132.3 ps on its tree's database and 86.4 ps once routed, so neither estimate settles the routed figure.

The tree stage's setup repair ended at -69.8 ps on 717 endpoints (the fifth pass: +0.4 ps), with 2,566 hold buffers and 710 more in chains at 335 endpoints. The failing endpoints start at many registers, most of them at ``u_scoreboard.done`` (135), ``u_scoreboard.launch_pick`` (103), the admission's wake-up picks (185) and the core state's resume flags (68). The worst into the hazard matrix runs from a core's stored tag through its flow hash and the admission's group select, then over about 250 ps of buffered wire from the flank into the spine, to the compares::

    u_core_state.g_core[32].stored_current[1]  -> XNOR2 x2 (hash) -> OA22, AND3, AOI21 (select)
      -> place26642 .. place26639 (four buffers, 925.2 to 1173.4 ps) -> XOR2, OR5 x3 -> wait_full[128]
    slack -79.8 ps

Global route, first run
-----------------------

With M2 to M7 and 60%, 45% and 15% of M2, M3 and M4 held back, the global route did not converge. After five extra iterations 10,194 global-route cells overflowed, and after ten 10,154. The run was stopped after 28 minutes. Nearly all of the overflow was horizontal:

.. list-table::
   :header-rows: 1

   * - region
     - horizontal overflow cells
     - of them with no horizontal track
   * - over the banks
     - 6,357
     - 4,396
   * - spine
     - 3,300
     - 2
   * - flanks
     - 318
     - 23
   * - channels
     - 25
     - 18

Over a bank the top has only the third of M6 that the bank leaves free, and the flanks reach the spine only through its two mouths, 62.6 um tall. 2,483 nets cross the west flank's edge and 2,104 the east's (``4_cts.odb``, nets whose pins lie on both sides).

Trials on the tree's database (``global_route -allow_congestion`` in a scratch session, not committed), each from the same cells:

.. list-table::
   :header-rows: 1

   * - trial
     - held back on M2, M3, M4
     - M8 for signals
     - banks' M6 strips
     - overflowing cells
   * - first run (flow)
     - 60, 45, 15%
     - no
     - all
     - 10,154 after ten iterations
   * - E
     - 35, 25, 10%
     - half the M8 straps taken out
     - half taken out
     - 759 after two iterations, 360 after eight, about 380 in the router's second round
   * - F
     - 35, 25, 10%
     - three quarters of the M8 straps taken out
     - all
     - 1,383 after two, 770 after four, about 520 in the second round
   * - A, B, C, D
     - (A: 60, 45, 15% with half the M6 strips; B: 35, 25, 10%; C: both; D: M8 with half its straps)
     -
     -
     - no overflow figure read: each still overflowed after its first eleven iterations and was stopped

In trial E about half of the rest lay in the 10 um column along the west flank's edge, beside the west RAM pair, which stood in the spine's mouth. The rest of E's and most of F's lay over the banks. Over the banks E kept 137 cells and F 253 in their second rounds, which is the banks' M6 share at work, since F had more of M8.

``make check-power-drop`` on the tree's database reads 1.429% on VDD and 1.076% on VSS against 2%. Copies with half and with three quarters of the M8 straps taken out both read 1.381% and 1.073%; since taking the straps out left their vias in place, those two figures do not measure the loss of M8, and the second run's own grid was read instead (below).

Second run
----------

The second run (commit a037384) routes signals on M8, against the requirements (the top routes to M7, and M8 and M9 carry power) and the specification's routing limit (``top_layer = "M7"``); the project's floorplan check also fails on its setting. That breach was found in the third run's preparation and undone in commit 93c310d. Its M8 strap pairs stand every 10.8 um, it holds back 35%, 25% and 10% of M2, M3 and M4, and it puts the RAM pairs beside the lower bank row, out of the spine's mouths. The banks' M6 share is unchanged, since that needs the bank rebuilt and signed off again.

Its placement reads -286.1 ps (``u_desc``, from a RAM fetch register to the work parity), with 3,422 of the scoreboard's registers in the spine. Its tree took 26.7 minutes and split only 2 leaves, where the first run's split 232 at the same threshold; the cause of the difference was not traced. The four bank clock ports arrive within 0.4 ps on the tree's estimate. ``make check-clock-table`` on the tree's database now reads the top's flops from 488.0 to 584.2 ps, the bank ports at 352.2 to 353.1 ps and the bank flops at 494.5 to 524.6 ps: 103.4 ps of skew, just over the 100 ps limit, and 584.2 ps of insertion, within 595 ps. The tree stage's setup repair ended at -82.2 ps on 958 endpoints, again mostly into the scoreboard's hazard matrix. ``make check-power-drop`` on the placed top, with its own grid of half the M8 straps and the new bump list, reads 1.147% on VDD and 1.177% on VSS against 2% (placement parasitics, the workload's activity from the gate replay of the sixth pass's synthesized netlist).

Its global route converged: no overflow after 21 extra iterations (113 overflowing cells after five, 82 after ten, 44 after fifteen, 3 after twenty, most of the rest around the context RAM at the top of the spine's centre), with 1,530,669 um of wire against the fifth pass's 1,268,660 um. M8 carries 157,924 of its 546,858 resources (29%)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              685123        423412           61.80%             0 /  0 /  0
    M4              981118        487238           49.66%             0 /  0 /  0
    M6              744149        266408           35.80%             0 /  0 /  0
    M8              546858        157924           28.88%             0 /  0 /  0
    Total          6130853       2250497           36.71%             0 /  0 /  0

Design repair then placed a repeater over a bank, more than the legalizer's default reach from any free site, and the stage stopped (DPL-0036). With the legalizer allowed 50 um in that stage (commit 58d7a6b), the stage was run again.

On the calibrated estimate, with propagated clocks and the 30 ps margin sought, the stage's setup repair then started from -320.0 ps on 3,592 endpoints (TNS -156.0 ns), with the worst endpoints again in the scoreboard's ``wait_full`` matrix. The fifth pass's repair started from -187.3 ps on 2,133 endpoints on the platform's figures, which read about 49 ps kinder than the calibrated ones at that pass's worst endpoint. The repair was stopped after about 370 iterations, still at -320.0 ps, so this run has no repaired figure and no ``5_1_grt`` database.

The bank cannot give the top more of M6. Built in a work folder of its own with two thirds of its M6 left to the top (``make bank-final FLOW_WORK=build/flow_m6 TSS_M6_SHARE=0.667``), the bank's own global route ended with congestion (GRT-0116), so the bank would have to grow past its 3,120 um2 goal.

``make check-gate-replay REPLAY_NETLISTS=synth`` replays all twelve bench runs on the sixth pass's synthesized netlist (RTL of commit 77f8926) with no mismatch (1,299 s, three at a time). Sign-off's own gate simulation of the same netlist (``signoff run signoff/tss_top.toml --only lock,gatesim``, signoff 1.6d) still fails every run with the old symptom (core 1 not granted after 2,000 cycles in the workload run), so its 'tool:' row stays.

Third run
---------

Inputs. The RTL is commit 284c29d: the core state hashes each core's finish tag on the way in and stores the signature's nine mixed bits beside the tag, and admission takes the stored signatures in place of hashing the tags. The second run's tree-stage report was its reason (the worst path into the hazard matrix began with two XNOR2 levels of the hash). The bench passes its 16 items with the same figures (1.688 switches per cycle, 13 cycles), coverage and mutants pass (``signoff run signoff/tss_top.toml --only lock,design,bench,coverage,mutants``; survivors 1 and 18 of all, 93, 102 and 105 of control, where 18 lies in port 1's finish pick, which sets the completion order that the earlier survivor 17 changed), and the synthesized netlist holds the 432 new flops (92,364 cells, against 92,671). The flow is that of commit 93c310d: M2 to M7 as the requirements ask, with the second run's floorplan (RAM pairs beside the lower bank row).

Placement (``make top-paths``, ideal clocks, placement parasitics) reads -240.0 ps, against -286.1 ps in the second run. The worst paths are now inside the core state (its free-descriptor pick, ``free_pending[25]`` to ``free_pending[45]``, 21 levels), from the core state's resume flags into the scoreboard's ``done`` (-200.0 ps) and from the scoreboard to the grants (-181.4 ps). ``make top-units`` shows the same split as before: the core state spans 295 um (2,706 of its registers in the west flank, 2,834 in the east) and the descriptor store 289 um (554 west, 324 spine, 1,193 east), since its RAM pairs stand in both flanks. ``make top-check`` passes every figure, the routing layer M7 included.

.. image:: pictures/tss_top_place_pass6c.png

The tree took 26 minutes and split 8 long leaves. Its setup repair ended at -49.0 ps on 794 endpoints (second run: -82.2 ps on 958), with 2,224 hold buffers and 675 more in chains at 319 endpoints. ``make check-clock-table`` on the tree's database (netlist and placement parasitics by ``scripts/level_views.tcl``) reads the top's flops from 497.6 to 586.7 ps, the bank ports at 369.5 to 370.3 ps and the bank flops at 511.8 to 541.8 ps: 89.2 ps of skew and 586.7 ps of insertion, both within their limits on this estimate.

Global route trials on this tree database, in scratch sessions without the flow's pin access, M2 to M7 (not committed):

.. list-table::
   :header-rows: 1

   * - M2 held back
     - overflowing cells after 5, 10, 15 extra iterations
     - end
   * - 35% (the second run's figure)
     - 1,817 (801 over the banks, 956 in the spine), 783, not read
     - stopped after 14 iterations
   * - 20%
     - 454, 100, 50
     - a total overflow of 2 after 30 iterations, 1,539,691 um of wire

The second run's own tree database, routed on M2 to M7 with 35% of M2 held back, still overflowed after 30 iterations and was stopped in the router's second round. (A first try of that trial set only the signal layers; the database kept M8 for clock nets from the second run's floorplan, the router took M8 as its top layer, and it converged after 9 iterations. Only the second try, with the clock layers set too, routed on M2 to M7.)

On the 20% trial's global route, the calibrated estimate reads -524.8 ps (TNS -485.0 ns). The worst path runs from a descriptor RAM's fetch register in one flank to the work parity register, through nets of 100 to 170 um (half-perimeter) that each take 213 to 339 ps; the next runs inside the core state's free pick, through three nets of 150 to 340 ps. Without M8 the long nets between the flanks and the spine run on M2 to M7 beside the spine's own wiring, and each single-cycle path that the outline stretches across the die (the descriptor store between its two RAM pairs, the core state's pick over all 48 cores, admission into the scoreboard) loses 200 ps or more to wire.

The flow's own global route (``make top-grt``, commit 93c310d with 20% of M2 held back in ``flow/tss_top/route.tcl``, pin access first, 8 threads) did not converge: after 30 extra iterations 39 overflows remained (17 on M6, 11 on M4, 10 on M2, 1 on M7), with 1,537,808 um of wire, and the stage stopped with GRT-0116 after 38 minutes. Its congestion reports read 363 overflowing cells after 5 iterations, 143 after 10, 155 after 15, 62 after 20 and 96 after 25, nearly all horizontal, in the spine and over the banks. No setup repair ran, so no figure of the flow's own at this stage exists; the trial's -524.8 ps above stands for it. The failed database (``5_1_grt-failed.odb``) holds no route that the timer can read back.

Trials toward a fourth run
--------------------------

To find what the third run's distances cost, three placed tops were routed globally in scratch sessions in the same way (M2 to M7, 20% of M2 held back, ideal clocks, calibrated estimate, no repair):

.. list-table::
   :header-rows: 1

   * - placed top
     - placement WNS (ps)
     - global route
     - WNS (ps), failing endpoints
     - worst units (ps)
   * - third run (LVT and RVT, RAM pairs in both flanks)
     - -240.0
     - total overflow 1 after 11 iterations, 1,430,639 um
     - -604.8, 3,171
     - core state -604.8, descriptor store -555.7, grants -400.4, scoreboard -261.7
   * - resynthesized with SLVT allowed (``ASAP7_USE_VT`` LVT RVT SLVT on the command line, own work folder)
     - -80.1
     - no overflow after 10 iterations, 1,398,378 um
     - -511.0, 1,625
     - descriptor store -511.0, grants -177.4, scoreboard -148.4, core state -109.4
   * - SLVT and both RAM pairs in the east flank (a copy of ``macros.tcl``)
     - -140.2
     - no overflow after 3 iterations, 1,282,238 um
     - -200.1, 632
     - counters -200.1, scoreboard -184.0, grants -91.2, core state -44.9, descriptor store -41.1

With SLVT allowed, 13% of the placed cells are SLVT (the limit is 25%), and the cell area fell from 14,365 to 14,036 um2, since repair buffered less. Both changes went into the flow (commit 9c7471f) and the fourth run was made from it.

.. image:: pictures/tss_top_grt_pass6d.png

Fourth run
----------

The fourth run (RTL of commit 284c29d, flow of commit 9c7471f, ``make top-grt`` from synthesis on 12 threads) placed the same top as the trial above (-140.2 ps at placement, the same report line for line). ``make top-units`` on its ``3_place.odb`` reads cell densities of 0.469 in the west flank, 0.429 in the spine and 0.376 in the east flank; 2,772 of the scoreboard's 4,238 registers in the spine and 1,461 in the west flank; 2,059 of the descriptor store's 2,071 in the east flank; the core state across the die (2,873 west, 1,114 spine, 1,854 east); and 255 of the 956 request registers in the spine. The tree split 17 long leaves, and its setup repair ended at +0.2 ps with 2,118 hold buffers and 716 more in chains at 320 endpoints. ``make check-clock-table`` on the tree's database (placement parasitics) reads the top's flops from 454.3 to 544.4 ps, the bank ports at 318.2 to 319.3 ps and the bank flops at 460.5 to 490.9 ps: 97.6 ps of skew against 100 ps, and 544.4 ps of insertion against 595 ps.

The global route converged on M2 to M7 after 5 extra iterations with no overflow and 1,333,831 um of wire (107 seconds). On the calibrated estimate the setup repair started from -101.5 ps on 747 endpoints and reached +30.2 ps (the margin sought), and hold repair put in 431 buffers to a 10 ps margin, and 200 more in chains at 179 endpoints. After legalization and routing the repaired cells the stage read -45.5 ps, and the second repair brought it back to +30.2 ps. The watched cones read +30.4 ps (``queue_valid`` into ``wait_full``), +36.9 ps (port 0 inputs) and +57.7 ps (port 3 inputs). The picture above is this run's ``5_1_grt.odb``. The stage took 23.5 minutes. Its log reads::

    M2              859472        478663           55.69%             0 /  0 /  0
    M4              980535        428717           43.72%             0 /  0 /  0
    M6              744759        208513           28.00%             0 /  0 /  0
    M7              996855         42445            4.26%             0 /  0 /  0
    Total          5759241       1949144           33.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1333831 um
    [INFO RSZ-0032] Inserted 431 hold buffers.
    [INFO FLW-0927] second setup repair: worst slack -45.5 ps before, 30.2 ps after legalization and routing
    [INFO FLW-0929] cone queue_valid: 40 start points, worst setup slack 30.4 ps to u_scoreboard.wait_full[301]$_SDFFCE_PN0P_/D

``make check-design-targets LEVEL=tss_top TARGETS_DESIGN=.../5_1_grt.odb`` on that database: 2.000 to 1 and 46,378 um2, both channels 10.03 um, 12,592 of 99,741 cells SLVT (12.6%, limit 25%), 3,501 hold buffers at 1.7% of the cell area, and the top's drop not run (no sign-off run of this top), two misses as in ``ir_split``.

This is the first 2 to 1 top within the requirements' layers whose global route converges with setup met to the margin on the calibrated estimate. The fifth pass went from +8.7 ps at this stage to -103.5 ps routed and extracted before the calibration; the calibrated estimate read within 12 ps of that extraction (``rc_calibration.rst``), but it was fitted without SLVT cells and on the 1.30 to 1 outline. No detailed route was started, since it took about 2.5 hours on the fifth pass and would have ended past the session's time.

Detailed route of the fourth run
--------------------------------

``make top-route FLOW_CORES=12`` was started from the fourth run's kept global-route database (flow of commit 9c7471f, unchanged for this stage: every stamp up to the global route matched, and the make went straight to the router). Nothing else heavy ran beside it. Pin access took 3 minutes. The router's count after each iteration, on 12 threads, from its log (``DRT-0199`` and ``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations after it
   * - 0
     - 46
     - 62,926
   * - 1
     - 61
     - 17,241
   * - 2
     - 58
     - 14,519
   * - 3
     - 37
     - 2,503
   * - 4 to 8
     - 13, 9, 9, 9, 10
     - 1,190, 735, 486, 295, 256
   * - 9 to 11
     - 10, 11, 12
     - 236, 168, 94
   * - 12
     - 26
     - 65
   * - 13
     - 28
     - 62

The first iteration left more violations than the fifth pass's (62,926 against 35,867), most of them M2 end-of-line keep-outs (18,156) and shorts (6,648), and the first three iterations took 2 hours 45 minutes; the first fourteen, with pin access, 5 hours 41 minutes. From iteration 4 to 11, each took 9 to 13 minutes whatever its count (iterations 12 and 13, 26 and 28), with the router's CPU time falling from 1 h 45 min to 22 minutes an iteration: the work left lay in a few windows, which few threads share. The router's report after iteration 10 (``5_route_drc.rpt-10.rpt``, 168 violations) puts all of them in the spine, in two clusters: 92 around x 85 to 95 um, y 50 to 65 um, and 76 around x 105 to 120 um, y 95 to 100 um, mostly shorts and end-of-line keep-outs on M2 to M4. Memory peaked at 44.3 GB (the router's own peak, in iteration 1) of the machine's 48, as the fifth pass's did.

The route was stopped at the start of iteration 14, 5 hours 41 minutes in, since it was no longer converging within the working day: iteration 13, the router's first over guide tiles, took 28 minutes to go from 65 violations to 62. Its last count, from the log::

    [INFO DRT-0199]   Number of violations = 62.
    Viol/Layer          M1     M2     V2     M3     M4     V4
    CutSpcTbl            0      0      0      0      0      1
    EOL                  0      2      0      3      0      0
    Metal Spacing        4      3      0      7      2      0
    Short                0     13      1      3      5      0
    eolKeepOut           0      9      0      9      0      0
    [INFO DRT-0267] cpu time = 00:32:24, elapsed time = 00:28:20, memory = 33954.71 (MB), peak = 44280.90 (MB)
    Total wire length = 1139130 um.

The router writes its database only when it ends, so the stopped route left none: there is no routed 2 to 1 top, no picture of one, and no ECO, final stage or sign-off run. The kept global-route database (``5_1_grt.odb``) and the router's reports after iterations 5 and 10 (``5_route_drc.rpt-5.rpt``, ``5_route_drc.rpt-10.rpt``) are in the build folder, which is not committed. This run's global-route picture is ``pictures/tss_top_grt_pass6d.png`` above.

Fifth run: the pin-dense tiles
------------------------------

The machine was replaced, and the build folder with it. Both levels were built again from the committed files: the bank (``make bank-abstract FLOW_CORES=8``, 32 minutes), then the top to its tree (``make top-cts FLOW_CORES=12``, 62 minutes: synthesis 8 minutes, global placement 14, the tree stage 23). The top's flow up to the tree is that of commit 9c7471f, and with the thread count pinned at 12 it gave the fourth run's tree again: 17 long leaves split, 2,118 hold buffers and 716 more in chains at 320 endpoints. The bank's sign-off run on this build (``signoff run signoff/tss_bank.toml -j 3 --record``) passed 28 checks with the same figures as before (setup +32.5 ps, hold +8.0 ps, 29.542 mW) and failed ``rebuilt`` alone, since the hand-off views are built only from a final top (``make views``), and there is none.

The two windows of the fourth route's tail were read on this placed top (a session outside the flow, not committed, counting the signal pins of the cells whose centres lie in each window and in each 5 x 5 um tile of the die):

.. list-table::
   :header-rows: 1

   * - window (um)
     - cells
     - cell density
     - signal pins per um2
     - most frequent cells
   * - x 85 to 95, y 50 to 65 (the first cluster)
     - 466
     - 0.445
     - 15.7
     - 148 OA33x2, 55 OR3x1, 48 SDFHx1
   * - x 105 to 120, y 95 to 100 (the second)
     - 214
     - 0.387
     - 13.7
     - 149 OAI22x1, 41 OR4x1
   * - the band between the bank rows, flanks included (y 47 to 105)
     - 54,988
     - 0.462
     - 12.4
     - 8,459 SDFHx1, 3,896 AO21x1, 3,700 OAI22x1

The two densest tiles of the whole die by signal pins are both in the first window (x 90 to 95 um, y 50 to 55 and 60 to 65: 488 and 458 pins, against a mean of 272 a tile), and the second window holds 149 OAI22x1 cells in 75 um2. Neither window is dense in cell area; both are clumps of cells with five to seven pins each in eight to ten sites. The placed top has no hold buffers and no clock tree yet, and neither was counted in these windows on the tree or global-route database, so those two candidates were not read. The cause named from what was read: pin density, from clumped wide-input cells, not cell density.

The fix, in ``flow/tss_top/route.tcl`` before the global route:

- Cells of five or more signal pins at most two sites wide a pin (210 masters, 21,715 cells) get a site of padding on each side, and the legalizer moves them apart. Legalizing the placed top so moved no cell more than 1.3 um, so it keeps neighbours of such cells off their pins but does not thin a tile.
- The 39 tiles of 5 x 5 um with more than 400 signal pins keep 40% of M2, M3 and M4 back from the global route, so that wires passing through leave those tracks to the pins' own wires.

The layers held back across the die stay at 20%, 25% and 10% of M2, M3 and M4. Global-route trials on this tree database with the fix (sessions outside the flow, 4 threads each, not committed) read:

.. list-table::
   :header-rows: 1

   * - held back (M2, M3, M4; hot tiles)
     - overflow reports after 5, 10, 15, 20 and 25 extra iterations
   * - 20%, 25%, 10%; 60%
     - 118, 17, 9, 2, 5: not converging; the last ones in the densest tiles (13 horizontal tracks for 14 nets) and on gcells of no capacity at the upper banks' lower edge
   * - 40%, 35%, 15%; 60%
     - 757 after 5; stopped
   * - 50%, 40%, 15%; 60%
     - 1,442 after 5; stopped

So the die keeps the fourth run's layer figures, where more of M2 and M3 held back overflows. Every overflow report read here (the first trial's) was horizontal, which fits a top short of horizontal tracks (M2, M4 and M6); the second and third trials' reports were not read by direction. The hot tiles keep 40%.

The flow's stage (``make top-grt FLOW_CORES=12``, commit c3536ec) padded 21,715 cells (legalizing moved none more than 1.6 um) and held back 40% in 39 tiles. Its global route ended with no overflow after 10 extra iterations (its report after 5 listed 100 overflowing cells), with 1,362,805 um of wire against the fourth run's 1,333,831, in 474 seconds against 107. Its usage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              843556        478737           56.75%             0 /  0 /  0
    M3             1116588        583982           52.30%             0 /  0 /  0
    M4              964957        435810           45.16%             0 /  0 /  0
    M5             1042723        229725           22.03%             0 /  0 /  0
    M6              744759        201442           27.05%             0 /  0 /  0
    M7              996855         48873            4.90%             0 /  0 /  0

On the calibrated estimate the setup repair started from -157.4 ps on 946 endpoints (the fourth run: -101.5 ps on 747) and reached +30.1 ps; hold repair put in 232 buffers to the 10 ps margin and 278 more in chains at 236 endpoints. Legalizing the repaired cells moved one 37.2 um, and after it and the routing of their nets the stage read -131.8 ps (the fourth run: -45.5 ps). The second repair reached +30.1 ps again on 243 endpoints, and after its own legalization (no cell moved more than 1.0 um) and routing the stage ended at -15.3 ps, in the ``queue_valid`` cone into ``wait_full``; the port 0 and port 3 inputs read +35.8 and +59.8 ps. So the margin sought is not held at the end of the stage: the routing of the repaired nets alone takes 45 ps off the worst path, with cells hardly moved. The stage took 58 minutes. ``make check-design-targets LEVEL=tss_top`` on its database: 2.000 to 1, 46,378 um2, both channels 10.03 um, 12,811 of 100,296 cells SLVT (12.8%), 3,684 hold buffers at 1.8% of the cell area, and the top's drop not run (two misses, as in ``ir_split``).

.. figure:: pictures/tss_top_grt_pass6e.png

  The fifth run's top after the global route (cells and macros, from ``5_1_grt.odb``, drawn by ``flow/picture.tcl``).

Setup at -15.3 ps on the estimate is not the margin that the closure asks for before a detailed route. The route was started all the same, since the question that this run answers is whether the fix lets the router end within a working day; the setup left is for the ECO's threshold swaps or for the next run's repair.

Detailed route of the fifth run
-------------------------------

``make top-route FLOW_CORES=12`` started from this run's global-route database with nothing else heavy beside it. The router's first iteration (``DRT-0199`` and ``DRT-0267``) read::

    [INFO DRT-0199]   Number of violations = 64353.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   3630      0    973      0    733      0     90      0     20      0      1
    Metal Spacing      627      0   1684      0   3345      0   1911      0    382      0     54      0      4
    Recheck             33      0   5322      0   3800      0   1575      0    398      0    130      0     33
    Short               18      1   6415    333   2184     68   2170     85    349      7    317      7     13
    eolKeepOut           0      0  18204      0   3469      0   3597      0    426      0     85      0      3
    [INFO DRT-0267] cpu time = 15:19:07, elapsed time = 01:20:01, memory = 37501.75 (MB), peak = 40104.74 (MB)

(the table's rows for corner and cut spacing, with 1,857 violations in all, are left out here). That is as many as the fourth run's first iteration (62,926; M2 end-of-line keep-outs 18,204 against 18,156, M2 shorts 6,415 against 6,648), and it took 80 minutes against 46 on the machine of that run. The second iteration reached 40% in 46 minutes (51,123 violations counted then, over the windows done and those not yet reached) and was stopped there at 2 h 12 min, since the route could not end before the working day's end; it wrote no database. The machine's memory in use peaked at 44.6 GB of 47.2, sampled each minute; the router's last reported peak was 40.1 GB, after the first iteration, and the second wrote no figure before it was stopped.

So the fix leaves the first iterations, which took 2 h 45 min of the fourth run's route, as they were: their faults are mostly M2 end-of-line keep-outs and shorts, and they cannot lie mostly in the two windows, which hold under 1% of the die's signal pins (about 3,400 of about 365,000). Where they lie was not read, since the router writes its report every fifth iteration only; that they follow from the die's M2 demand (56.75% of the derated tracks here) is the likeliest reading, not a measured one. Whether the fix shortens the tail was not seen, since the route did not reach it.

Sixth run: the RTL of commit f421482
------------------------------------

The RTL changed in three places, each for a failing bench run: the request and work-add ready registers and grant valid are cleared from the core reset synchronizer's output (commits cc18d7d and 6458e86), and the way queue takes cores in the order of their FULL answers, up to four a cycle, in four columns of twelve (commit f421482). The bench of commit f284bf5 passes on both levels (1.688 switches per cycle, 13 cycles), with coverage and mutants at their bars (README). Synthesis gives 94,465 cells (92,733 for the RTL of commit 284c29d) and 15,078 registers, 84,874 counted by sign-off's size check. ``make check-reset-x LEVEL=tss_top`` passes on that netlist.

The machine was new again. The bank was built from the committed files (``make bank-abstract FLOW_CORES=8``, 14 minutes on this machine), and its sign-off run (``-j 6 --record``) again passed 28 checks with the same figures and failed ``rebuilt`` alone. The top was built to its tree with the flow of commit 7a3b107 (``make top-grt FLOW_CORES=10``, beside the function checks and a CI rehearsal): synthesis 5.5 minutes, floorplan 2, global placement 8.5, the tree stage 17.4. ``make top-units`` on the tree's database puts the way queue's 545 flops in the east flank (x mean 286.0 um) and the scoreboard's 4,269 in the spine (2,780) and the west flank (1,483), as before, so the four new push words cross the die from the scoreboard's ranks to the queue's columns.

The tree split 74 long leaves (the fourth and fifth runs: 17), and its setup repair ended at +0.1 ps, with the worst endpoint at the way queue's push register (``u_way_queue.push[1]``), the new logic; the hold repair put in 2,503 buffers and 650 more in chains at 304 endpoints. The clock table on the tree's database was not read.

Global route. With the densest tiles keeping 40% of M2 to M4 back, as in the fifth run (36 tiles over 400 signal pins after padding, 22,282 cells padded), the global route did not converge. Its overflow reports, nearly all horizontal, read::

    extra iterations      5     10     15     20     25   (then one clock net's rule dropped)    5     10     15
    overflowing gcells  350    263     34     39     31                                          32     17     34

It was stopped 44 minutes into the stage. The overflowing gcells lie in or beside the hot tiles at the spine's west mouth (x 75 to 85 um, y 45 to 65 um, where the bank rows begin at x 76.85 um), over the lower west bank below that mouth (x 80 um, y 30 to 45 um) and in the spine at x 125 to 130 um, y 50 to 70 um. With 30% held back in those tiles (commit c383666, the stage run again from the tree) the reports read 290, 38, 50, 37 and 28 after 5 to 25 extra iterations, in the same places; the router then dropped another clock net's rule and began again, and the stage was stopped 34 minutes in. So the share held back in the hot tiles is not what binds, and the flow is back at 40% (commit 4ab84a0). Of the 297 nets named in the first attempt's report after 15 extra iterations, 21 are clock nets, so the tree's extra leaves are not most of the demand there either. On the tree's database 2,231 nets have pins on both sides of the west flank's edge (x 76.85 um; the first run: 2,483), and 2,410 cross x 127.5 um within the spine's height (a session outside the flow, counting the cell centres of each net's pins, not committed), so the count of crossing nets is not higher than before. Most are driven by unnamed gates of the flattened netlist, so which units they join was not read, and what else the new netlist adds at the west mouth is not known.

Neither attempt wrote a global-route database, so the new RTL has no reading of setup at the global route, no repair rounds (commit 7a3b107 is untried) and no detailed route. No picture of its global route exists; the picture below is its tree's database.

.. figure:: pictures/tss_top_cts_pass6f.png

  The sixth run's top after the tree (cells and macros, from ``4_cts.odb``, drawn by ``flow/picture.tcl``).


Judgement
---------

The first run and the third, within the requirements' layers, failed at the global route; the second's convergence rested on M8 and does not count. The third run's trials showed why: single-cycle paths of the descriptor store between RAM pairs in both flanks, of the core state's free pick and of admission into the scoreboard stretched 100 to 300 um across the die on layers no higher than M7. SLVT took the gates' share of those paths down, and both RAM pairs in one flank took the descriptor store's wires out. With both, the fourth run routes globally in 5 iterations with no overflow and meets setup at the global route with the 30 ps margin, and its tree's estimate meets skew (97.6 ps, close to the 100 ps limit) and insertion (544.4 ps). The stored signatures of commit 284c29d are part of every figure since the third run; how much of the gain they give alone was not measured.

Next
----

- The RTL of commit f421482 must first route globally on this outline. Its overflows lie at the spine's west mouth and at x 125 to 130 um in the spine, and are not relieved by the hot tiles' share. The nets that cross the west mouth on the tree's database, by unit, and the spread of the way queue's push words between the scoreboard and the east flank are the next things to read, before any setting is changed.
- The route of this outline does not fit a working day from a fresh build: the build to the global route took 2 h 32 min here (bank 32 minutes, the top to its tree 62, the global route 58), and the route's first two iterations take about 2 to 3 hours. Either the build folder survives into the day of the route, or the route is made in parts that each write a database; whether the router, started again on a database that it left with violations, keeps its routes rather than starting over has not been tried.
- The first iterations' M2 faults most likely follow from the die's M2 demand (not yet located; a router report after the first iteration would place them). Holding more of M2 back overflowed in the trials above, since the 2 to 1 top is short of horizontal tracks (M2, M4, and M6, of which the banks leave a third), while the vertical M5 and M7 carry 22% and 5% of theirs. What shortens the horizontal wires (the placement of the spine's units along the die, the port pins' order) is the next thing to read on the global-route database.
- The global route's setup: the repaired cells, legalized and routed again, lose 45 ps at the worst path even where they move 1 um or less. A repair round repeated until the reading after legalization and routing holds the margin, at most a few rounds, is the fix to try there.
- Then the detailed route (nothing heavy beside it), the ECO, the final stage, sign-off and the own checks at 2 to 1; the fit of the estimate again (``make rc-fit``) on the routed 2 to 1 top; and the bank's input budget, found too kind on the fifth pass, restated from it.
