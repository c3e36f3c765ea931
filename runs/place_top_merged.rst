Top placement of the shortened paths
====================================

The top was synthesized, floorplanned, scan-inserted and placed from commit 86e45b5 in a clean worktree, with the routed bank's views, on eight threads (``make -f flow.mk top-place``, then ``top-paths``). It was then given one setup and hold repair pass at placement, ORFS step ``3_6_place_repair_timing`` (``repair_timing -repair_tns 100``, then legalization), and the paths were listed again. Timing is at SS (WC) with the 5% derates, 10% on the RAMs, 30 ps of setup uncertainty and ideal clocks, on placement parasitics. Clock tree, routing and extraction were not run at this commit.

.. image:: pictures/tss_top_place.png

The RTL of 86e45b5 adds register stages on the work paths and restructures the switch path. The work-add allocation has a lookup stage and keeps its free-map candidates in registers, the fetched descriptor word is registered before it reaches core state, grants and counters, and the work selection chooses its group in the cycle after the context read. On the switch path the wake-up picks are made ahead of admission, port queues keep the head's core and flow signature in registers, the way queue learns a retry's outcome through a register, and each bank's losers are registered before BANK_CONFLICTS sums them. The uncontended switch latency stays at 13 cycles and the workload's rate at 1.688 switches per cycle. The specification gives the new cycles (work selection, context RAM, way queue, promotion).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 0a37fd9 placed
     - 86e45b5 placed
     - 86e45b5 after the repair pass
   * - top cells after synthesis
     - 80,293
     - 86,541
     -
   * - cell area after synthesis
     - 18,295 um2
     - 19,206 um2
     -
   * - die
     - 224.2 x 172.3 um
     - 229.8 x 176.6 um
     -
   * - instances after placement, with taps and buffers
     - 86,962
     - 91,434
     - 91,615
   * - utilization, core with banks and RAMs
     - 69.1%
     - 66.4%
     - 66.5%
   * - setup WNS at SS
     - -492.2 ps
     - -99.4 ps
     - -2.8 ps
   * - setup TNS at SS
     - -827.9 ns
     - -13.1 ns
     - -0.022 ns
   * - endpoints failing setup
     - 6,652
     - 484
     - 13
   * - worst hold at FF
     - -11.6 ps
     - -8.7 ps
     - -0.1 ps

The repair pass inserted 16 buffers, resized 50 cells (40 of them to a lower threshold voltage), removed 7 buffers and added 172 hold buffers. It reached +0.3 ps before legalization, which took 3 ps back. As placed, the three failing units were::

    unit                   failing  worst ps  depth  startpoint                                           endpoint
    u_scoreboard               245     -99.4     15  g_port[0].u_req_in.queue_valid[0]$_SDFF_PP0_/CLK     u_scoreboard.wait_full[80]$_SDFFCE_PN0P_/D
    u_grant                    189     -70.4     15  u_scoreboard.done[0]$_DFF_P_/CLK                     u_grant.grant_data[70]$_SDFFE_PP0P_/D
    u_core_state                50     -69.0     16  u_promote.chase_descriptor[8]$_DFFE_PP_/CLK          u_core_state.resume[40]$_SDFFE_PP0P_/D

After the repair pass only the scoreboard's admission remains, 13 endpoints of ``wait_full``::

    setup WNS -2.8 ps, TNS -21.9 ps at WC; hold worst -0.1 ps at BC; ideal clocks, placement parasitics
     -2.8     17  g_port[0].u_req_in.queue_valid[1]$_SDFF_PP0_/CLK     u_scoreboard.wait_full[68]$_SDFFCE_PN0P_/D

Its 17 cells include five placement buffers on the port queue's valid bits, which fan out to every entry's compare. These paths are now set by wire and fan-out rather than by logic depth.

Synthesis settings
------------------

A delay-mapped synthesis (``ABC_AREA = 1``, which maps with ABC's ``map -D``, and no adder map) was tried twice against the platform's default script. It looked better before placement and worse after it:

.. list-table::
   :header-rows: 1

   * - RTL
     - script
     - top cells
     - WNS at floorplan, no wires
     - WNS as placed
     - TNS as placed
   * - 0a37fd9
     - default
     - 80,293
     - -279.1 ps
     - -492.2 ps
     - -827.9 ns
   * - 79c71e1
     - delay-mapped
     - 90,225
     - -63.5 ps
     - -529.5 ps
     - -1,705.1 ns
   * - both path branches at f1585a3 and 916dfdf, merged
     - default
     - 87,378
     -
     - -211.5 ps
     - -24.1 ns
   * - the same
     - delay-mapped
     - 95,332
     -
     - -254.8 ps
     - -209.9 ns

The delay-mapped netlist has about 9% more cells, drives more loads from small gates, and gets longer placement buffer chains, so the flow keeps the default script. The -211.5 ps of the third row came from three counter endpoints behind an 80-bit count of the banks' losers, which 86e45b5 registers per bank.
