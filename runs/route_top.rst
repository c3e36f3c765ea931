Top routing
===========

The top was taken from placement through its own clock tree, global and detailed routing, fill and GDS with the targets of ``flow/top.mk`` (ORFS on 8 threads of the shared machine). The first development runs started from the placed top of commit 0a37fd9. Once the shortened RTL had landed, the top was synthesized again from commit 86e45b5 and taken through every stage. Every run used the routed bank's views (LEF, Liberty at SS, TT and FF, GDS) from the bank's official run. Every figure that involves a RAM rests on its typical-only Liberty view, and every figure at the top rests on the bank's Liberty view, so all of them are estimates.

.. image:: pictures/tss_top_grt.png

The picture shows the top after global routing (cells and macros, from ``5_1_grt.odb`` of the flow of commit 99f53d4); it has no routed layout yet.

Clock tree
----------

``clk`` enters at the south edge in the lower bank channel. A BUFx16f beside the port drives the trunk on M5 up the channel to a second BUFx16f at the spine's centre. From there one branch feeds the tree builder's register tree, and a second, through a BUFx16f of its own, feeds the four bank clock ports, each through a BUFx12f beside the port on the spine side of its bank. The RAM and bank clock pins are taken off ``clk`` before the tree is built and joined to it afterwards (``flow/tss_top/clock_trunk.tcl`` and ``clock_join.tcl``). Clock wires are estimated on M5 throughout. ``ring_clk`` gets a tree of its own from its port at the south-east corner.

The trunk's cell is kept out of the tree builder's list (BUFx12f only), since the builder skips every net that one of its own buffers drives::

    [WARNING CTS-0105] Net "clk_spine" already has clock buffer clk_spine_buffer. Skipping...

The 260 clock gates come out of synthesis as ICGx1 in RVT, whose 200 ps output slew made every gated branch about 80 ps longer than the free ones. The tree builder then delayed the whole free tree by 12 buffers to match, and the top's flops arrived at 506 ps on average. The gates are now resized to ICGx4 in LVT, which brought the mean to 414 ps with 7 delay buffers. The builder gives every gate the same arrival, but the branches below them differed by up to 70 ps, so a gate whose flops arrive more than 10 ps before the mean now gets buffers of the tree's cell after it. On the old netlist that raised the earliest flop from 380 to 395 ps.

The bank branch is balanced to the banks' mean arrival, taken from their Liberty view as the midpoint of the clock tree paths (139 ps at SS). The bank ports were first hung on the spine net itself, where their four 77 um branches slowed the top tree by 31 ps, so they now have a branch of their own. Each RAM gets a BUFx12f at its clock pins, fed from the branch net nearest it. A RAM that then arrives more than 20 ps after the flops takes its clock from the first level up the tree that makes it early, with buffers after that.

Global routing
--------------

The first global routes of the top overflowed at the north edge and did not converge: 1,905 after five extra iterations, 298 after fifteen and 427 after thirty (RTL of commit 86e45b5), nearly all of it on M7 above the upper banks and all of it on request, work-add and grant nets. The congestion report named gcells that the router gave no vertical capacity::

    violation type: Vertical congestion
        srcs: net:grant2_data[27]
        comment: capacity:0 usage:1 overflow:1
        bbox = (145.9200, 177.2700) - (146.4900, 177.8400) on Layer -

Two causes were found.

Hold repair at the clock tree stage had buffered the port nets themselves (``hold29306`` on ``req1_data[11]``), and the legalizer set those buffers down beside the upper banks, so that the nets crossed a bank sideways on layers that the bank takes. The nets between ports and their port buffers are now kept from repair (``flow/tss_top/repair.tcl``), and the same repair lands on the far side of the port buffer, in the spine.

With those buffers gone the overflow stayed at the north edge (1,814 after five iterations, 638 after twenty-five, in a run that was stopped). A global route of the 579 port nets alone, on the same database, still overflowed by 6,452 on M7. The zero-capacity gcells lay exactly over the bank's obstructed M6 strips and not over the bands between them. A small case of three port nets over the banks gave the same overflow with the bank's abstract as written, and none with the abstract's M6 obstruction left out, or put in as routing blockages of the top: OpenROAD's global router takes M7 away above a block's M6 obstruction, but not above a routing blockage. The top's flow now reads a copy of the abstract without the M6 obstruction (``tss_bank_route.lef``, written beside the abstract), and its floorplan puts the same strips back as M6 blockages over each bank (``flow/tss_top/macros.tcl``). pdngen leaves its M6 straps off those blockages as it did off the obstruction (no core M6 strap over a bank in the new floorplan), and the detailed router honours them. The abstract that ``signoff`` reads keeps its obstruction. The old clock-tree database, read again with the routing copy and the blockages, routed globally with no overflow, and M7's capacity rose from 808,536 to 994,660. The run of commit 696610b then routed globally with no overflow after its first pass.

Repair after global routing
---------------------------

After the tree, repair left the top at -1.9 ps of setup on one endpoint, and bounded hold repair added 5,732 buffers and 1,389 more in chains at 411 endpoints. On global-route parasitics setup read -82.0 ps over 552 endpoints before repair and -16.5 ps on one endpoint after it (the reserved bits of ``req2_data`` to ``g_port[2].u_req_in.port_reserved``, a port path whose port net repair may not touch). Hold repair there with the tree stage's 20 ps margin went on at two buffers an iteration with the total unchanged (1,641 buffers in 820 iterations, at -8.5 ps in total) and was stopped. With a margin of 5 ps and a bound of 1% of the instances (``TSS_ROUTE_HOLD_MARGIN``, ``TSS_ROUTE_HOLD_BUFFER_PERCENT``) it repaired all 481 endpoints with 504 buffers. The design area was then 26,704 um2, 58% of the core with the macros.

The missing path, read again on the global-route database at SS (``report_checks`` with propagated clocks and global-route parasitics)::

    Startpoint: req2_data[37] (input port clocked by clk)
    Endpoint: g_port[2].u_req_in.port_reserved$_DFFE_PP_
                          438.9  438.9   clock network delay (propagated)
                          500.0  938.9 v input external delay
         1    9.4   39.7   20.3  959.2 v req2_data[37] (in)
         1   12.7   14.8   29.3  988.5 v input278/Y (BUFx12f_ASAP7_75t_L)
         1    0.6   18.0   64.3 1052.8 v _147321_/Y (OR4x1_ASAP7_75t_L)
         1   14.4   90.4   90.2 1142.9 v _147322_/Y (OR5x2_ASAP7_75t_L)
         1   14.7   82.4  111.7 1254.7 v _147325_/Y (OR3x2_ASAP7_75t_L)
         1   13.0   83.8  132.3 1386.9 v _147327_/Y (OR5x2_ASAP7_75t_L)
         1    2.8   25.4   52.1 1439.1 v _147328_/Y (OA21x2_ASAP7_75t_L)
                          359.6 1470.6   clock network delay (propagated)
                                 -19.0   slack (VIOLATED)

It is the reserved-bit check of request port 2, an OR of bits that arrive along some 40 um of the north edge, with each gate driving 13 to 15 fF of wire. The input's budget counts from the mean clock arrival (438.9 ps late at SS), and the reservation flop's clock comes 79 ps earlier on the early side, so the check has about 480 ps. Four scoreboard ``wait_full`` endpoints follow at -13 to -15 ps on the same reading.

Detailed routing
----------------

The first pass of the detailed router (8 threads, 45 minutes, 36 GB at its peak) left 50,516 violations, most of them on M2 in the spine::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   2933      0    655      0    482      0     31      0      6      0      0
    Metal Spacing      606      0   1343      0   2982      0   1429      0    251      0     26      0      2
    Short               13      1   4937    193   1309     50   1487     74    262     22    159      5      5
    eolKeepOut           0      0  15021      0   2228      0   2263      0    198      0     60      0      3

The second pass (78 minutes, beside CI and other runs) brought the count to 11,540. The route was stopped in its third pass at landing, since it could not end before the session did, so the top has no routed database, GDS or sign-off run yet. The global-route database is kept, and ``make top-final`` runs the detailed route again from it.

Second pass from synthesis
--------------------------

The top was built again from synthesis with the RTL of commit d165292, whose request ports register their reserved bits as four partial ORs, and the flow of commits 81c39d1 to 4668bff (``make top-final``, 8 threads through global routing, 11 in detailed routing), on the bank rebuilt at the same commit (SIGNOFF PASS, 28 checks). The placement density fell from 0.55 to 0.48, so that the cells take the whole spine, and the global router keeps 35% of M2 back instead of 25%.

.. image:: pictures/tss_top_place_spread.png

The picture shows the placed top of this pass (``3_place.odb``, drawn by ``flow/picture.tcl``); the corners of the spine that the first pass left empty now hold cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 86,276
   * - die
     - 245.4 x 188.5 um
   * - clock after the tree, at SS (the flow's estimate)
     - top flops 424.8 ps mean, bank flops about 424.4 ps, RAM clock pins 431.7 to 438.1 ps
   * - setup after repair at the tree
     - -46.4 ps, 4 endpoints
   * - hold buffers at the tree
     - 5,793 (the 6% bound), then 1,369 in chains at 438 endpoints
   * - global route
     - 0 overflow after 9 extra iterations; M2 56.3%, M3 44.2%, M4 39.7% of their derated tracks
   * - setup after repair at global route
     - -89.0 ps, 5 endpoints, -253.6 ps in total
   * - hold after repair at global route
     - 626 buffers at 615 endpoints, every endpoint to the 5 ps margin
   * - design area after global route
     - 26,696 um2, 58% of the core

The reserved-bit path is gone from the list. The worst path now runs from ``add_valid`` through the 10-bit spare-descriptor count of the work-add port to ``u_add_in.spare[7]``. The RTL prepared both outcomes of the transfer, but synthesis folded the select into the adder, and the late input ripples through seven half adders (read on the tree's database, propagated clocks, placement parasitics, SS)::

    Startpoint: add_valid (input port clocked by clk)
    Endpoint: u_add_in.spare[7]$_SDFF_PP0_
                      610.0 1080.0 v input external delay
     1   10.4   44.4   25.6 1105.7 v add_valid (in)
     1    9.5   15.7   31.6 1137.3 v input117/Y (BUFx12f_ASAP7_75t_L)
     1    2.4   49.6   29.5 1166.7 ^ _087028_/Y (NAND2x2_ASAP7_75t_L)
     3   16.8   20.1   30.0 1196.8 ^ place22570/Y (BUFx12f_ASAP7_75t_L)
     1    1.1   16.4   30.3 1227.1 v _091118_/Y (INVx3_ASAP7_75t_L)
     1    0.7   32.3   19.5 1246.6 ^ _154227_/CON (HAxp5_ASAP7_75t_L)
       ... six more half adders, each behind an inverter ...
     1    0.6   15.5   22.3 1521.1 ^ _118362_/Y (AND2x2_ASAP7_75t_L)
                            1475.1   data required time
                             -45.9   slack (VIOLATED)

Repair at global route could not shorten it. The change that takes a transfer off the count one edge later, from a register, was made beside this run (commit 98d5c29, merged at commit 13e0340, where RTL freeze is declared), and has not been through the flow.

The flow's SDC leaves ``scan_en`` free, so the flow also times ``scan_en`` into the ring node's scan flops against the ring crossing's 1,111 ps bound (-37.8 ps at the tree). In sign-off's func mode ``scan_en`` is held at 0 and these paths do not exist.

The detailed route of this pass (ORFS's step, 11 threads) left 43,304 violations after its first iteration, against 50,516 in the first pass, again mostly on M2, and took 75 minutes and 37 GB at its peak, beside a CI rehearsal::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    621      0    500      0     67      0     39      0
    EOL                  0      0   2324      0    480      0    378      0     38      0     14      0      0
    Metal Spacing      584      0    993      0   2517      0   1359      0    269      0     60      0      9
    Recheck             21      0   5107      0   3152      0   1086      0    265      0    130      0     16
    Short                7      1   3458    145    966     27   1390     54    253     18    177     11     24
    eolKeepOut           0      0  12928      0   1708      0   1818      0    190      0     92      0      6
    [INFO DRT-0267] cpu time = 12:28:20, elapsed time = 01:14:52, memory = 34762.77 (MB), peak = 37117.46 (MB)

The spread placement took a seventh off the first iteration's violations. Per placed cell the top's first iteration leaves about as many violations as the bank's (0.44 against 0.46, 1,718 on the bank's 3,741 cells), and the bank routes clean, so the route's length comes mostly from the top's size. At this rate the whole route would not have ended within the time available for it, and it was stopped in its second iteration once the RTL for the spare-descriptor path was frozen, since the top of that RTL needed a new pass from synthesis anyway.

A detailed route that resumes was tried and dropped. A script ran the router for a few iterations, saved the database, and started the router again on it in a new session; on a copy of the bank's global route it reached 388 violations after two iterations and 395 after two more from the saved database. Started again, the router begins with its first iteration's settings, which left the violations where they were, and it offers no way to start at a later iteration. A second ``detailed_route`` in the same session also counted the first one's violations again (1,425, 2,850, 4,275). The top's detailed route therefore has to run whole, in one session, and the flow keeps the platform's step.

Third pass, frozen RTL
----------------------

The frozen RTL (commit 13e0340, the spare-descriptor change) was started from synthesis with the same flow once the second pass's route had been stopped (``make top-grt``, 11 threads). It synthesizes to 86,892 cells, and the die is 245.4 x 189.0 um. The tree puts the top flops at 434.9 ps and the bank flops near 441.4 ps, with the RAM clock pins at 429.5 to 451.1 ps (the flow's estimate at SS). After repair at the tree, setup reads -18.2 ps on one endpoint, the enable of a scoreboard entry's clock gate (``u_scoreboard.g_entry[0].u_gate.u_icg/ENA``), against -46.4 ps on four endpoints in the second pass; the spare-descriptor path is no longer among them. Hold repair at the tree added 5,830 buffers (the 6% bound) and 2,369 more in chains at 704 endpoints. The global route has no overflow after 10 extra iterations (M2 56.1%, M3 43.7%, M4 39.0% of their derated tracks). Repair on global-route parasitics started from 1,111 endpoints and ended with setup met: +0.007 ps at ``u_scoreboard.wait_full[115]``, no endpoint failing, after 245 resizes, 137 buffers and 30 removed buffers (propagated clocks, global-route parasitics, SS)::

    final |      30 |     245 |      137 |      1 |    71 |    +0.0% |    0.007 |        0.0 |        0.0 |      0 | u_scoreboard.wait_full\[115\]$_SDFFCE_PN0P_/D

Hold repair then fixed all 563 endpoints to the 5 ps margin with 590 buffers. The stage took 105 minutes from synthesis on 11 threads. On this global-route database ``make check-design-targets LEVEL=tss_top`` reads 8,789 hold buffers, 4.4% of the cell area, and no SLVT cell of 100,453. The database is kept in the build for the detailed route, which has not been started.

.. image:: pictures/tss_top_grt_frozen.png

The picture shows this pass's top after global routing (cells and macros, from ``5_1_grt.odb``, drawn by ``flow/picture.tcl``).

Detailed route of the frozen RTL
--------------------------------

The detailed route of the third pass was started from its kept global-route database, with nothing else heavy beside it (``make top-final FLOW_CORES=13 SKIP_REPORT_METRICS=1``; every stamp up to global route matched the committed files, so the make went straight to the router's step). Pin access took 7 minutes. The iterations, each on 13 threads, with the router's count after it:

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations after it
   * - 0
     - 67
     - 43,096
   * - 1
     - 92
     - 8,782
   * - 2
     - 77
     - 6,912
   * - 3
     - 44
     - 302
   * - 4
     - 7
     - 86
   * - 5 to 11
     - 20 in all
     - 46, 46, 8, 8, 2, 2, 0

Memory peaked at 42.5 GB of the machine's 47 in the second iteration. The first iteration left fewer violations than in the second pass (43,096 against 43,304) and the second far fewer (8,782 against 11,540), but each of the first three took more than an hour. The violations after the third iteration, still mostly M2 end-of-line keep-outs and M3 spacing::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Corner Spacing       0      2      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    153      0     93      0      5      0
    EOL                  0    471      0    107      0    114      0     10      0      0
    Metal Spacing      363    153      0   1064      0    171      0     26      0      5
    Recheck              8    206      0    171      0     20      0      0      0      0
    Short                1    341     14    220      1    161      2     10      1      6
    eolKeepOut           0   2103      0    360      0    499      0     48      0      3
    [INFO DRT-0267] cpu time = 15:33:08, elapsed time = 01:17:03, memory = 37671.12 (MB), peak = 42460.03 (MB)

The counts fall as the bank's did (1,718, 388 and 304 in its first three iterations; its route ended with none), at about 25 times the bank's time per iteration for about 27 times its cells. From the fourth iteration on (the router's "3rd"), the counts fell fast: 302, then 86, and none after the twelfth, 5 hours 7 minutes in all (the router's ``elapsed time = 05:06:44``), 1,001,696 um of wire and 1,276,893 vias. The antenna check after the route found no net or pin violation, so the flow's antenna repair did not call the router again. The routed database (``5_2_route.odb``) is kept in the build. The make then went on to the ECO stage (below), which stopped; the top therefore has no final database, GDS or sign-off run yet.

ECO on the routed top
---------------------

The ECO stage (``flow/tss_top/eco.tcl``) extracted the routed top in 2 minutes and timed it on those parasitics at both corners: setup -75.3 ps on 675 endpoints, hold -17.8 ps on 55. That reading is off on the nets that share an instance's name, since the stage then renamed them only at its end: the SPEF names a node of such a net like a pin of the instance, and the timer could not place more than 1,000 of them (``STA-1652 ... pin hold_mend33342:12 not found``). Its setup repair then stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place17758/Y' and net 'net17756' at grid (225435, 41895): found route to 1 pins, expected 5

A database read from disk holds no global routes, and the incremental global route that the repair uses for its new nets had none to start from. Both faults are mended in commit f35313d: the nets are renamed in both sessions right after the database is read, and the global route is built again before the incremental one starts. The mended stage has not yet been run on the top.

Extracted again with the nets renamed (the mended stage's extraction step alone), the routed top has no unread node. A one-off script outside the repository, which loads the routed database as the stage does, renames the nets with the stage's procedure and reads that extraction, then reports (the flow's timer, the bank as its Liberty view, propagated clocks, both corners)::

    routed: setup -72.8 ps (666 endpoints missing), hold -17.8 ps (26 endpoints missing), both corners, extracted

The worst setup path starts at a bank output: ``u_bank3/out_id[0]`` leaves the bank 365.9 ps after its clock pin with a 193.7 ps slew into 23.9 fF of top wire and a buffer, and ends at ``u_scoreboard.done[16]`` after thirteen more cells. The global route's estimate had this path met; the detailed route's wires load it more. The worst hold misses are scan inputs (``u_desc.free_map[3]/SI`` at -17.8 ps, then two scoreboard ``stored_core`` flops at -5.3 ps). Sign-off times them in func too: holding ``scan_en`` at 0 by case analysis does not take the scan inputs' hold checks off. These are the ECO's work.

The own clock table and flat timing were then run on the routed top before the ECO (``make check-clock-table`` and ``make check-flat-timing`` with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF_SS``/``_FF`` set), with its netlist written from ``5_2_route.odb`` by a one-off script outside the repository (the ECO stage's renaming, then ``write_verilog`` without the physical cells, as ``scripts/level_views.tcl`` writes it), and the ECO stage's extraction (``5_2_eco.spef``; the flow's extraction rules have one corner, so the FF run reads the same parasitics). ``make check-clock-table`` passes on them: 91.5 ps of skew across both levels against 100 ps, and the latest sink at 485.0 ps against 595 ps (SS, late, derated)::

    group                           pins   min (ps)   max (ps)     spread
    top flops                      14363      393.5      463.4       69.9
    top RAM pins                       9      426.6      452.8       26.1
    u_bank0 clock port                 1      307.7      307.7        0.0
    u_bank0 flops                    302      450.9      480.2       29.3
    u_bank3 flops                    302      455.7      485.0       29.3
    max insertion                  15787                 485.0             limit 595 ps, ok
    clk skew, both levels          15612                             91.5  limit 100 ps, ok

The tree database's 132.3 ps was read with the platform's wire model and placement parasitics; on the routed wires the top's flops spread over 69.9 ps. Which part of the difference the wire model makes was not measured apart. They now arrive some 40 ps before the bank flops, where the tree had balanced them to the banks' mean. ``make check-flat-timing`` misses, as the flow's own reading does::

    corner check  worst (ps)  total (ps)  endpoints  result
    SS     setup       -78.2    -13250.0        725  MISS
    SS     hold         -1.3        -1.3          1  MISS
    FF     hold        -21.6       -59.9         18  MISS

Its worst setup path runs from the top into a bank (``u_scoreboard.launch_pick[13]`` to ``u_bank0/input_tag[11]``), and its worst hold from ``scan_in[4]`` to ``u_desc.free_map[3]``. Both were run again on the final database (below).


The ECO stage as run: threshold swaps only
------------------------------------------

The mended stage was started on the kept routed database (``make top-final FLOW_CORES=14 SKIP_REPORT_METRICS=1``). Two findings changed its design before it got far (the trials on the routed bank here and below were one-off scripts outside the repository, run on the bank's routed database; only the stage itself is committed):

- ``global_route`` on a detailed-routed database routes nothing: on a copy of the routed bank it reported ``Routed nets: 0`` and ``Maximum degree: 1``, since it skips every net that already has wires. The rebuilt global route was therefore empty, and the repair stopped again at once with the same ``RSZ-0074``.
- The incremental detailed route after an ECO does not stay local on this router. The stage's earlier trial on a copy of the routed bank (127 hold buffers) took 26 minutes 22 seconds and found 939 violations after its first iteration, working over the whole die as the bank's own route does. On the top that is another five-hour route, and ending the incremental global route (``global_route -end_incremental``) takes the wires off every net that it marks.

The stage (``flow/tss_top/eco.tcl``, commit e937e27) therefore changes only the threshold flavour of cells: RVT to LVT on the data paths of endpoints below the setup margin, LVT to RVT on those below the hold margin. The kit's flavours of a cell have the same outline and pins (their LEFs differ only in the implant layers), so no cell moves, no wire changes and nothing is routed again; the stage fails if a cell is added, removed, moved or changes its outline. The resizer's ``repair_timing`` is not used: with only threshold swaps allowed (``-sequence vt_swap``) it still left 19 of the bank copy's nets without wires. Each round reads the extraction again, and keeps a round's swaps only if the missing slack of their kind shrinks without the worst slack falling, and the other kind's worst slack stays above its margin or loses nothing. Two more traps of the timer were met on the bank copy and are handled in the script: ``sta::worst_slack_cmd`` read -285 ps after swaps on a design whose worst path had +56.7 ps, so the worst slack is read from each path group's worst path; and a timing query frees the paths that a search found before it (the flow's final report of the top crashed on that, ``flow/tss_top/final_timing.tcl`` is mended).

The stage's report (``5_2_eco.rpt``; the flow's timer, both corners, on the stage's own extraction of the routed wires; margins 10 ps for setup and 5 ps for hold)::

    routed: setup -72.8 ps (666 endpoints missing, -10902.1 ps in all), hold -17.8 ps (26 endpoints missing, -87.3 ps in all), both corners, extracted
    round 1: setup -26.9 ps (86 endpoints missing, -611.0 ps in all), hold -17.8 ps (26 endpoints missing, -87.3 ps in all), swaps: 1620 for setup
    round 2: setup -18.2 ps (40 endpoints missing, -180.4 ps in all), hold -17.8 ps (26 endpoints missing, -87.3 ps in all), swaps: 348 for setup
    round 3: setup -14.4 ps (15 endpoints missing, -64.9 ps in all), hold -17.8 ps (26 endpoints missing, -87.3 ps in all), swaps: 86 for setup
    round 4: setup -13.4 ps (8 endpoints missing, -45.7 ps in all), hold -17.8 ps (26 endpoints missing, -87.3 ps in all), swaps: 17 for setup
    ECO: 2071 cells swapped to LVT and 0 to RVT, none added or moved, no wire changed; the final stage extracts and times the result

Every round also tried three cells for hold and undid them, since hold did not gain. The hold misses' paths hold no LVT cell whose setup allows a slower one: the worst, ``scan_in[4]`` to ``u_desc.free_map[3]/SI``, runs through a port buffer and a hold buffer that are RVT already, and the scoreboard's scan inputs are driven straight from other entries' flops through one RVT hold buffer. They need more buffers, which only a new route can take. The setup misses left start at a bank output or in the promotion logic, where every cell is LVT already. The stage took 27 minutes on 6 threads (extraction 3 minutes), and the final stage with its report, drop analysis and GDS 17 minutes more.

The flow's final report (``flow/tss_top/final_timing.tcl``, extraction read for each corner)::

    final: WC max worst -13.4 ps, total -45.7 ps, 8 failing endpoints
    final: WC min worst -0.5 ps, total -0.5 ps, 1 failing endpoints
    final: BC max worst 247.0 ps, total 0.0 ps, 0 failing endpoints
    final: BC min worst -20.7 ps, total -59.0 ps, 18 failing endpoints

The flow's drop analysis, with its own sources and not sign-off's bumps, read 2.06% on VDD and 2.15% on VSS at WC (114 mW of total power).

.. image:: pictures/tss_top_route.png

The final top (cells, fill and macros, from ``6_final.odb``, drawn by ``flow/picture.tcl``).

.. image:: pictures/tss_top_final_routing.png

Its wires, as the flow's final report draws them (``final_routing.webp.png`` of ``make top-final``, copied).

Own checks on the final top
---------------------------

On the final database and its extraction (``6_final.v``, ``6_final.spef``):

- ``make check-scan-shift LEVEL=tss_top``: every one of the 8 chains (14,538 scan flops) delivers the pattern at its netlist length and inversion (Icarus, one thread, 27 minutes).
- ``make check-clock-table``: 91.5 ps of skew across both levels against 100 ps, the latest sink at 485.0 ps against 595 ps, as before the ECO (threshold swaps of data cells leave the tree alone).
- ``make check-flat-timing``::

    corner check  worst (ps)  total (ps)  endpoints  result
    SS     setup       -46.2      -425.6         37  MISS
    SS     hold         -1.3        -1.3          1  MISS
    FF     hold        -21.6       -59.9         18  MISS

  Flat timing reads the bank's own netlist and parasitics in place of its Liberty view, and misses setup by more than the flow does (-46.2 ps against -13.4 ps). Its worst setup path runs from the scoreboard into a bank (``u_scoreboard.launch_pick[51]`` to ``u_bank2/input_tag[21]``), its worst hold from ``scan_in[4]`` to ``u_desc.free_map[3]``; the other failing paths were not read one by one.
- ``make check-design-targets LEVEL=tss_top``: 61.6% utilization, 1.298 to 1, both channels 10.03 um, no SLVT cell of 100,453, 8,789 hold buffers (4.4% of the cell area); the top's drop is read from sign-off's run.

Sign-off of the final top
-------------------------

``signoff run signoff/tss_top.toml -j 10 --record -D work=build/flow -D bank_run=build/signoff/tss_bank`` on the final top (flow of commit e937e27) ends ``SIGNOFF FAIL tss_top (not signed off): 20 passed; failed: rtl, power, ir, levels; open: gatesim, size, slack, clocks, electrical``, after 103 minutes on 10 cores (the rtl check ended last; the DRC deck ended 48 minutes in). The items that do not pass are now each listed in ``signoff/pending``:

- slack (open): setup at SS -13.4 ps on 8 endpoints (``u_promote.chase_descriptor[3]`` to ``u_core_state.resume[36]``); hold in func -3.8 ps at SS, -15.3 ps at TT and -23.4 ps at FF on 18 endpoints (``scan_in[4]`` to ``u_desc.free_map[3]/SI``, then scoreboard scan inputs); hold in shift -39.6 ps at FF on 20, from ``rst_n`` to the core reset synchronizer, then the same scan inputs, ``ring_rst_n`` and the ring's input ports. The shift constraints time the reset inputs, which func's treat as asynchronous.
- electrical (open): 156 pins over the 320 ps slew limit at SS, 97 of them scan flops' SE pins up to 649 ps, the rest logic nets up to about 415 ps.
- clocks (open): 71.8 ps of clock slew at TT against 60 ps at 8 flops of one scoreboard entry's gated branch.
- size (open): 78,015 cells without buffers and ties, against 48,000.
- gatesim (open, 'tool:'): see below.
- power and ir (fail): the activity run simulates the final netlist with the workload and stops with the gate simulation's symptom (``core 1 not granted after 2000 cycles``), so neither power nor drop is read. That the cause is the same lost update is inferred from the symptom; the activity run's simulation was not traced. A run of these two checks alone (``--only power,ir``) ended the same way.
- rtl (fail): ``1 of 218 outputs differ from the RTL: grant2_data[45]``; ``1161 of 14508 registers' next states differ``; ``71 of 909 macro inputs differ`` (the read addresses of one descriptor RAM, among others); ``61 registers of the RTL have no partner: bank_rst[2], bank_rst[1], u_desc.pick_valid, take_valid, u_desc.chase_valid and 56 more``. Synthesis merged registers whose values are equal in every reachable state (``bank_rst[1]`` and ``[2]`` with ``[0]``; ``grant2_data[46]`` is driven from ``grant2_data[45]``, since cores 24 to 35 have equal bits 4 and 3), and a next-state comparison from arbitrary states counts such merges as differences. Whether every reported difference is of that kind was not worked out; the gate replay from reset found none at the ports.
- levels (fail): ``build/signoff/tss_bank/report.json says PASS, but changed since: rtl/tss_add_in.sv``. The bank's run of commit d165292 had hashed that file, which the frozen RTL changed (it is a top module; the bank's own RTL is unchanged since 86e45b5). The bank's whole run was repeated after the top's (below).

A first run on the same final netlist, before the configuration was mended, had also failed three items that were the configuration's: the grant bits that the core numbering holds constant (bits 47:42 of a grant carry the core, and port p serves cores 12p to 12p+11), the counter node's request data named as a crossing (its target leaves the write data unconnected, so nothing crosses), and the bank's LEF (the top is built with its routing abstract, which leaves the M6 obstruction to the top's own blockages). In shift it had also timed hold between clk and ring_clk, with up to -282 ps from ``u_ring.u_node0.request`` to the core-side synchronizer; those paths end only on data inputs, which shift does not sample, and each chain stays in one clock domain, so the shift constraints now leave their hold out, as func does.

The bank's whole run was then repeated on its unchanged build (``signoff run signoff/tss_bank.toml -j 10 --record``, 8 minutes): ``SIGNOFF PASS tss_bank: 27 passed``, with the same figures as before (setup +32.5 ps, hold +8.0 ps, 29.5 mW). The top's next run reads it.

Gate simulation
---------------

Sign-off's gate simulation of the top fails every test from every start: core 1 is never granted, while the bench passes on the RTL. To find the first difference, a one-off copy of the bench outside the repository ran sign-off's flattened netlist beside the RTL in one Verilator model and compared every port and 2,336 register bits (request ports, grant, work queue and smaller units) at each falling edge of clk. The first register to differ was ``g_port[0].u_req_in.port_onehot`` at 270 ns, which never loads core 1's bit. Its input cone in the synthesized netlist is an OAI22 of the register's own output, the port's transfer, an OR4 (cell ``_136043_``: ``req0_data[60]``, ``req0_data[61]``, the inverse of ``req0_data[56]``, ``req0_data[57]``) and an OR3, which by the cells' Liberty functions computes the RTL's decode. In the simulation, 0.5 ns after the edge at 269 ns, the four inputs of the OR4 read 0, 0, 0 and 0 (``req0_data[63:56]`` = 81) while its output read 1; it had not followed its inputs since the previous edge::

    DBG 269000 mid: data=81 in56=1 in57=0 in60=0 in61=0 B1=1 B2=0 D=0 s=0

The simulator thus lost a combinational update on this netlist; the netlist itself is right there. ``make check-gate-replay`` stands in: the RTL bench, built with Verilator, records the top's ports (``scripts/replay_record.sv``), and Icarus replays them on the synthesized top with the bank's synthesized netlist, the RAM models and the kit's cell models (``scripts/replay_top_tb.sv``), comparing every output at each falling edge of clk once every replayed output is known (from 18.9 ns, after reset)::

    gate-replay: latency: 16392 lines, 4593 output samples compared from 18887 ps (the ring's outputs left out at 2 that share an instant with a ring_clk edge), 0 mismatches, to 5120599 ps ok
    gate-replay: workload: 30353 lines, 7091 output samples compared from 18887 ps (the ring's outputs left out at 3 that share an instant with a ring_clk edge), 0 mismatches, to 7895877 ps ok
    gate-replay: flows: 70342 lines, 19092 output samples compared from 18887 ps (the ring's outputs left out at 8 that share an instant with a ring_clk edge), 0 mismatches, to 21228988 ps ok
    gate-replay: random/1: 82009 lines, 19476 output samples compared from 18887 ps (the ring's outputs left out at 8 that share an instant with a ring_clk edge), 0 mismatches, to 21655612 ps ok
    gate-replay: every replayed output equals the RTL's

It ran the synthesized netlist, not the final one; sign-off's equivalence check proves the two equal. It compares ports only, at falling edges of clk, and leaves out the ring's outputs where a ring_clk edge falls on the same instant (the recording may hold either value there; a first version compared them and reported one such sample in the random test). It covers four of the bench's twelve runs. ``make check-gate-replay-case`` flips one recorded output sample, and the replay reports it and fails.

Own checks on the frozen RTL before its detailed route
------------------------------------------------------

The top's own checks were first run on its databases before the detailed route, beside it on one thread each, to try them on the top's size.

``make check-scan-shift LEVEL=tss_top`` on the global-route database stopped in Icarus: 2,583 nets share an instance's name (``hold_mend35087`` is both a hold buffer and a net), which a Verilog netlist cannot declare. The tree's hold repair (``flow/tss_top/repair.tcl``) names its buffers and their nets from one stem, and the two counters meet. The ECO stage now gives each such net the suffix ``_net`` and fails if one remains (commit a3efe4a). On a copy of the global-route database with the nets renamed that way (by a one-off script outside the repository, with the same procedure; ``SCAN_DESIGN`` pointed at the copy), the check shifted every chain at its netlist length and inversion, in 27 minutes on one thread::

    scan-shift: tss_top, 14538 scan flops on 8 chains, 0 on none
    scan-shift: shift clock on ring_clk, clk
    0     scan_in[0] to scan_out[0] through u_bank0                 302       302       true      true    ok
    4     scan_in[4] to scan_out[4]                                4788      4788       true      true    ok
    6     scan_in[6] to scan_out[6]                                4787      4787   inverted  inverted    ok
    7     scan_in[7] to scan_out[7]                                 175       175   inverted  inverted    ok
    scan-shift: every chain delivered the pattern at its netlist length and inversion

``make check-clock-table`` on the tree's database (``4_cts.odb``, the platform's wire model and placement parasitics, SS, late arrival with the 5% derate) reads the latest sink at 535.5 ps, within the 595 ps limit, but 132.3 ps of skew across both levels against 100 ps. The top's own flops spread from 436.6 to 535.5 ps, nearly evenly over that range; the latest are whole leaf buffers (``clkbuf_leaf_245_clk_spine_regs`` and its neighbour, which clock ``u_add_in`` and request port 3), not the gated branches. The bank flops sit at 417.5 to 446.2 ps. The figure that counts is read on the routed and extracted top.

``make check-flat-timing`` on the same database runs through (SS setup -121.6 ps, FF hold -34.9 ps), but that database is from before the repair at global route, so no figure of it stands.

Fourth pass, from placement
---------------------------

The final top's sign-off run and the flow's own reports of the third pass were read for causes before the next pass, which starts from placement on the same synthesized netlist and floorplan (commit 5bcf80b and later):

- Hold buffers. On the third pass's global-route database, a one-off script outside the repository followed every scan input back to the flop that launches it, through any buffers, and compared the clock gate behind each end: 6,952 of the 8,789 hold buffers sat on the 6,427 scan paths whose ends hang on different clock branches (gated to free 1,954, gated to gated 4,595, free to gated 403), and 686 on the 8,107 within one branch. The tree matches its branches at SS, and at FF a gated branch, mostly wire, comes up to 60 ps before a free one. ``flow/scan_stitch.tcl`` now puts the flops of each clock gate into the chain as one block, in a serpentine of its own, at the place of its centre in the domain's serpentine (``TSS_SCAN_GATE_GROUPS``, set for the top only; the bank's order is unchanged). On the new placement 334 scan paths cross between branches, against 6,427, and the chains' Manhattan length between flops rose from 27.9 mm to 61.1 mm, about 5% of the top's wire.
- Scan-enable slews. The 649 ps at ``u_core_state.g_core[43].stored_pending[27]/SE`` comes from one buffer (``place26188``, BUFx5 in RVT) driving 97 SE pins, 406 ps in the flow's own timer. That net had 36 pins on the placed and tree databases and 98 on the global-route one: the timing repair at global route, which runs after design repair there, had merged its branches. ``flow/tss_top/repair.tcl`` now runs ``repair_design`` after the timing repair, with a 15% slew margin (``TSS_SLEW_MARGIN``).
- Clock slew. A scoreboard entry's 106 flops sit by the logic that reads them (the tree builder reports 122.7 um of average sink wire for ``u_scoreboard.g_entry[3].entry_clock``), and the leaf that drives 18 of them reads 73.4 ps at SS on the tree's placement parasitics, 78.2 ps on the final extraction in the flow's timer, and 71.8 ps at TT in sign-off. ``flow/tss_top/clock_join.tcl`` now clones a leaf buffer whose sinks see more than 50 ps at SS there, onto the same input, and gives the clone the far half of the sinks (``TSS_CLOCK_LEAF_SLEW``).
- Port hold. The chains for hold at input ports keep 25 ps more margin (``TSS_PORT_HOLD_MARGIN``), since ``scan_in[4]`` lost 23 ps between the global route's estimate and the extraction. The hold buffers' nets now have their own stem (``hold_mend_net``), so no net shares an instance's name.
- Routing. The detailed route's first three iterations took four of its five hours, with most faults on M2 and M3. On the third pass's tree database, global routes with 50% of M2, 35% of M3 and 15% of M4 held back (5% above), and with 60%, 45%, 20% and 10%, both ended with no overflow, after 10 and 14 extra iterations, where 35%, 20% and 5% had taken 10:

  .. list-table::
     :header-rows: 1

     * - held back (M2, M3, M4, above)
       - M2 demand
       - M3 demand
       - M4 demand
       - wire (um)
     * - 35%, 20%, 5%, 5%
       - 384,017
       - 507,606
       - 417,973
       - 1,189,896
     * - 50%, 35%, 15%, 5%
       - 316,581
       - 444,750
       - 433,024
       - 1,200,583
     * - 60%, 45%, 20%, 10%
       - 251,650
       - 409,195
       - 469,582
       - 1,239,724

  ``flow/tss_top/route.tcl`` takes 60% and 45% on M2 and M3 with 15% on M4 and 5% above, and repairs setup with 30 ps of margin (``TSS_ROUTE_SETUP_MARGIN``), since the third pass's worst routed path met timing at global route and missed it by 72.8 ps once extracted; its hold margin there is 10 ps (5 before).
- Shift constraints. ``rst_n`` and ``ring_rst_n`` are now asynchronous in shift as in func: bounded by the period, their hold not timed.

The pass ran from placement (``make top-grt FLOW_CORES=6``; the synthesized netlist and floorplan stamps matched, so it began at placement):

- Placement: the chains hold 4,788, 4,790 and 4,785 flops on clk and 175 on ring_clk, with 105 flops held behind the flop that feeds them.
- Tree: 4 long leaves split, the top flops at 424.8 ps and the bank flops near 424.7 ps after 8 delay buffers (the flow's estimate at SS). Setup repair ended met (+0.020 ps). A first run with the tree's 20 ps hold margin counted 11,032 endpoints under it, -6,316 ps in all, so 0.57 ps each on average, and spent about a buffer an endpoint (4,681 in its first 4,150 iterations, with the worst at -17.4 ps unmoved). It was stopped, and the margin lowered to 10 ps: hold repair then met it at all 1,248 endpoints with 2,005 buffers, and 536 more went into chains at 257 endpoints (the port paths' extra margin among them), against 5,830 and 2,369 in the third pass. The last design repair found 50 slew violations and inserted 88 buffers. The database has 94,010 instances against 100,453.
- Global route: no overflow after 14 extra iterations; M2 64.2%, M3 55.2% and M4 50.6% of their derated tracks, with M2's demand at 257,690 against 384,017, and 1,249,622 um of wire (5% more, the longer chains included). Setup repair with the 30 ps margin ended at +19.3 ps, one endpoint short of the margin (``RSZ-0062``), after 1,332 resizes and 406 buffers; hold repair met the 10 ps margin at 243 endpoints with 241 buffers and 133 more in chains; the last design repair inserted 72 buffers on 50 slew violations. The stage took 78 minutes on 6 threads. The database is kept in the build.
.. image:: pictures/tss_top_grt_pass4.png

  The picture shows the fourth pass's top after global routing (cells and macros, from ``5_1_grt.odb``, drawn by ``flow/picture.tcl``).

- Detailed route, stopped. The router's line after its first iteration, against the third pass's::

    [INFO DRT-0199]   Number of violations = 35085.
    [INFO DRT-0267] cpu time = 08:01:54, elapsed time = 00:42:23, memory = 33107.34 (MB), peak = 36851.41 (MB)
    [INFO DRT-0199]   Number of violations = 43096.
    [INFO DRT-0267] cpu time = 13:24:37, elapsed time = 01:06:44, memory = 34691.61 (MB), peak = 37549.85 (MB)

  The router (12 threads) thus ended its first iteration after 42 minutes 23 seconds with 35,085 violations, against 66 minutes 44 seconds and 43,096 in the third pass, most of them now M2 end-of-line keep-outs (9,511) and rechecks. It was stopped 95 minutes in, in its second iteration at 26,832 (against 32,988 at the same point before), because the working day ended before it could finish. The detailed route, ECO, final stage and sign-off of this pass are the next run.

Proof of the netlist at each stage
----------------------------------

The rtl check was run alone on the top's databases of earlier stages, with the top's configuration and the database changed (``signoff run ... --only rtl``, 2 cores each; ``signoff/tss_top.toml`` now takes the stage from ``-D stage=``). Where a clock buffer and its net share a name (the tree's own buffers), a copy of the database with those nets renamed was read, as the ECO stage renames them. On every one, each item of the comparison passed; the only failure is the pending row, under which nothing then fails:

.. list-table::
   :header-rows: 1

   * - database
     - items passed
     - points resting on 20,000 random cycles
     - time
   * - ``1_synth`` (the synthesized netlist)
     - 7 of 8
     - 57 of 44,676
     - 23 min
   * - ``2_floorplan`` (scan flops swapped in)
     - 7 of 8
     - 57 of 44,676
     - 21 min
   * - ``3_place``, fourth pass (chains stitched, design repair)
     - 7 of 8
     - 55 of 44,676
     - 23 min
   * - ``4_cts``, fourth pass (tree, timing repair with 6 cloned gates, 55 removed buffers)
     - 7 of 8
     - 59 of 44,676
     - 20 min
   * - ``5_1_grt``, fourth pass (repair on global-route parasitics)
     - 7 of 8
     - 59 of 44,676
     - 23 min

So the registers that synthesis merged (``bank_rst[1]`` to ``[3]``, ``take_valid`` and the others) are paired in all of these, and the third pass's final netlist is the first that fails. The third pass's routed database could not be read (``hold_mend35066`` is both a net and an instance). Whether the detailed route, the ECO's swaps and renaming or the final stage loses the pairing is therefore not yet known. Sign-off's equiv check proved the third pass's final netlist equal to its synthesized netlist, which this check proves equal to the RTL.

Other findings
--------------

- The 'tool:' rows were tried again with ``signoff`` 1.6d (``--only gatesim,power,ir``, 4 cores): the same symptom, core 1 never granted, in every gate simulation and in the activity run.
- The RTL bench, built with Verilator's random initial values (``--x-initial unique``, ``+verilator+rand+reset+2``, two seeds, test ``latency``), passes, so the RTL does not depend on its registers' or RAMs' power-up values. That was checked since sign-off's gate simulation starts from random values; it does not explain the gate simulation's failure.
