Top placement
=============

The top was synthesized from the RTL of commit 185fba7 (``SB_DEPTH`` 20) with the bank as its Liberty view, then floorplanned, scan-inserted and placed on the bank's abstract with ``make -f flow.mk top-place``. A setup repair pass at placement (``repair_timing -repair_tns 10``, ORFS step ``3_6_place_repair_timing``) was run on that database to separate what sizing and buffering can recover from what the logic depth leaves. Timing is at SS (WC) with the 5% derates, 10% on the RAMs, 30 ps of setup uncertainty and ideal clocks, on placement parasitics. Clock tree, routing and extraction were not run, and the bank's timing view is that of the placed bank before its clock tree, so every figure at this level is an estimate.

.. image:: pictures/tss_top_place.png

Floorplan
---------

The plan sized the spine for 25,000 to 30,000 top cells between two rows of 101 x 63 um banks. Synthesis gave 80,802 top cells (18,196 um2 with the banks and RAMs) and banks of 70.4 x 43.7 um, so a spine of the bank rows' width would have been far taller than the die is wide. The outline script therefore takes the area of the top's cells at 55%, the RAMs and the four banks, and spreads it at the plan's 1.3 to 1. The spine then reaches past both bank rows, the descriptor RAM pairs stand on its floor just outside the rows, and the top's logic also fills the strips beside the banks. The die came out at 223.3 x 171.7 um against the plan's 214 x 168 um.

The first top synthesis stopped in Yosys's FSM extraction, which had not finished after 35 minutes, and is now run with ``-nofsm``. Its netlist then failed to load (``STA-0171 ... syntax error``), because the bank, read as a black box from its RTL, kept its local parameters on each instance. The top now leaves ``rtl/tss_bank.sv`` out and takes the bank's ports from a Liberty copy that changes only with the bank's pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (3_place)
     - after a setup repair pass (3_6)
   * - die
     - 223.344 x 171.720 um (1.30 to 1)
     - same
   * - standard cells
     - 89,307 (12,836 um2)
     - 89,362
   * - utilization, core with banks and RAMs
     - 69.6%
     - 69.6%
   * - utilization of the area left to top cells
     - 52%
     - 52%
   * - scan flops (chains 4, 5, 6 on ``clk``; 7 on ``ring_clk``)
     - 4,272, 4,272, 4,272, 175
     - same
   * - setup WNS at SS
     - -699.5 ps
     - -386.5 ps
   * - setup TNS at SS
     - -1,381.6 ns
     - -957.0 ns
   * - endpoints failing setup
     - 7,435
     - 7,183
   * - worst hold at FF, before repair
     - +1.5 ps
     - +1.5 ps

The repair pass resized 1,242 cells, most of them to LVT, and reports ``RSZ-0062 Unable to repair all setup violations``. What remains is logic depth. The worst path of each failing unit after the repair pass:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack
     - gates
     - from
     - to
   * - ``u_desc``
     - 1,253
     - -386.5 ps
     - 26
     - ``u_add_in.head``
     - descriptor RAM ``wdata_in``, ``free_map``
   * - ``u_core_state``
     - 3,570
     - -294.0 ps
     - 15
     - context RAM read
     - ``held_descriptor``
   * - ``u_scoreboard``
     - 1,553
     - -287.1 ps
     - 24
     - ``u_scoreboard.valid``
     - ``u_scoreboard.bank_tag``
   * - top counters
     - 8
     - -281.3 ps
     - 27
     - ``u_scoreboard.valid``
     - ``counter_increment``
   * - ``u_core_ctx``
     - 11
     - -262.7 ps
     - 18
     - context RAM read
     - context RAM ``wd_in``
   * - ``u_add_in``
     - 1
     - -261.2 ps
     - 28
     - ``u_add_in.head``
     - ``u_add_in.add_ready``
   * - ``u_grant``
     - 402
     - -219.4 ps
     - 19
     - descriptor RAM read
     - ``u_grant.pending_status``
   * - ``u_ring``
     - 1
     - -187.9 ps
     - 29
     - ``u_add_in.head``
     - ``u_ring.inject``
   * - ``u_way_queue``
     - 53
     - -187.8 ps
     - 25
     - ``u_scoreboard.leave_state``
     - ``u_way_queue.u_queue.count``
   * - ``g_port[0..3]``
     - 38 to 112
     - -70.3 to -173.2 ps
     - 21 to 24
     - ``u_scoreboard.valid``
     - ``u_admit.u_wake.eligible``
   * - ``u_promote``
     - 1
     - -118.0 ps
     - 16
     - context RAM read
     - ``u_promote.match_valid``

On these paths a gate with its share of wire and buffering takes about 50 ps at SS, so a cycle of 1,081 ps after uncertainty holds about 20 gates after a register and about 16 after a RAM read (240 ps with its derate). Every unit above is deeper than that, and needs a register stage or a shorter cone in the RTL. The paths into and out of the banks meet timing against the bank's views.

The floorplan check (``make -f flow.mk top-check``) passes every figure, and the early sign-off run (``make -f flow.mk top-early``) ends SIGNOFF PARTIAL with lock, placement taps, constraints, exceptions and sdc passed. The supplies of the placed top pass ``check_power_grid`` on VDD and VSS.
