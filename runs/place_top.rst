Top placement
=============

The top was synthesized with the bank as its Liberty view, then floorplanned, scan-inserted and placed on the bank's abstract with ``make -f flow.mk top-place``. It was placed twice: from the RTL of commit 185fba7, and again from commit 0a37fd9, whose changes register the descriptor RAM writes, give the context RAM a write stage and decode the request's core before the port register. On each placed database a setup repair pass (``repair_timing -repair_tns 10``, ORFS step ``3_6_place_repair_timing``) separated what sizing and buffering recover from what the logic depth leaves. Timing is at SS (WC) with the 5% derates, 10% on the RAMs, 30 ps of setup uncertainty and ideal clocks, on placement parasitics. Clock tree, routing and extraction were not run, and the bank's timing view is that of the placed bank before its clock tree, so every figure at this level is an estimate.

.. image:: pictures/tss_top_place.png

Floorplan
---------

The plan sized the spine for 25,000 to 30,000 top cells between two rows of 101 x 63 um banks. Synthesis gave about 80,000 top cells and banks of 70.4 x 43.7 um, so a spine of the bank rows' width would have been far taller than the die is wide. The outline script therefore takes the area of the top's cells at 55%, the RAMs and the four banks, and spreads it at the plan's 1.3 to 1. The spine then reaches past both bank rows, the descriptor RAM pairs stand on its floor just outside the rows, and the top's logic also fills the strips beside the banks. The die came out at 224.2 x 172.3 um against the plan's 214 x 168 um.

The first top synthesis stopped in Yosys's FSM extraction, which had not finished after 35 minutes, and is now run with ``-nofsm``. Its netlist then failed to load (``STA-0171 ... syntax error``), because the bank, read as a black box from its RTL, kept its local parameters on each instance. The top now leaves ``rtl/tss_bank.sv`` out and takes the bank's ports from a Liberty copy that changes only with the bank's pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 185fba7 placed
     - 185fba7 repaired
     - 0a37fd9 placed
     - 0a37fd9 repaired
   * - synthesized top cells
     - 80,802
     -
     - 80,293
     -
   * - die
     - 223.3 x 171.7 um
     -
     - 224.2 x 172.3 um
     -
   * - standard cells after placement
     - 89,307
     - 89,362
     - 86,962
     - 87,010
   * - utilization, core with banks and RAMs
     - 69.6%
     -
     - 69.1%
     -
   * - scan flops (chains 4, 5, 6 on ``clk``; 7 on ``ring_clk``)
     - 4,272 each, 175
     -
     - 4,518, 4,517, 4,517, 175
     -
   * - setup WNS at SS
     - -699.5 ps
     - -386.5 ps
     - -492.2 ps
     - -278.3 ps
   * - setup TNS at SS
     - -1,381.6 ns
     - -957.0 ns
     - -827.9 ns
     - -516.2 ns
   * - endpoints failing setup
     - 7,435
     - 7,183
     - 6,652
     - 5,961
   * - worst hold at FF, before hold repair
     - +1.5 ps
     - +1.5 ps
     - -11.6 ps
     - 0.0 ps

The repair passes resized 1,242 and 1,427 cells, most of them to LVT, and each ends with ``RSZ-0062 Unable to repair all setup violations``. What remains is logic depth. The worst path of each failing unit after the repair pass on 0a37fd9:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack
     - gates
     - from
     - to
   * - ``u_desc``
     - 1,042
     - -278.3 ps
     - 32
     - ``u_add_in.head``
     - ``u_desc.write_data``, ``free_map``
   * - top counters
     - 10
     - -263.5 ps
     - 22
     - descriptor RAM read
     - ``parity_event``
   * - ``u_add_in``
     - 1
     - -262.1 ps
     - 25
     - ``u_add_in.head``
     - ``u_add_in.add_ready``
   * - ``u_scoreboard``
     - 1,460
     - -225.2 ps
     - 21
     - ``g_port[3].u_req_in.queue_valid``
     - ``u_scoreboard.g_entry[*].stored_full``
   * - ``u_core_state``
     - 2,844
     - -211.3 ps
     - 19
     - descriptor RAM read
     - ``u_core_state.parity``
   * - ``u_grant``
     - 400
     - -206.5 ps
     - 19
     - descriptor RAM read
     - ``u_grant.pending_status``
   * - ``u_core_ctx``
     - 4
     - -199.8 ps
     - 17
     - context RAM read
     - ``u_core_ctx.write_word``
   * - ``u_way_queue``
     - 62
     - -192.1 ps
     - 26
     - ``u_scoreboard.leave_state``
     - ``u_way_queue.u_queue.count``
   * - ``u_promote``
     - 1
     - -97.1 ps
     - 16
     - context RAM read
     - ``u_promote.match_valid``
   * - ``g_port[0..3]``
     - 10 to 126
     - -45.1 to -95.9 ps
     - 21 to 24
     - ``u_scoreboard.valid``, ``u_core_state.resume``
     - ``u_req_in.queue_onehot``, ``u_admit.u_wake.eligible``
   * - ``u_ring``
     - 1
     - -52.0 ps
     - 24
     - ``u_add_in.head``
     - ``u_ring.inject``

On these paths a gate with its share of wire and buffering takes about 50 ps at SS, so a cycle of 1,081 ps after uncertainty holds about 20 gates after a register and about 16 after a RAM read (240 ps with its derate). Every unit above is deeper than that, and needs a register stage or a shorter cone in the RTL. The changes of 0a37fd9 took the descriptor RAM write and context RAM write paths off the top of the list, and moved the work-add cone from the RAM pins to ``u_desc.write_data``. The paths into and out of the banks meet timing against the bank's views.

The floorplan check (``make -f flow.mk top-check``) passes every figure, and the early sign-off run (``make -f flow.mk top-early``) ends SIGNOFF PARTIAL with lock, placement taps, constraints, exceptions and sdc passed, on both placements. The supplies of the first placed top pass ``check_power_grid`` on VDD and VSS. The second run of the floorplan check stopped on a RAM among the sources of a chain's last flop, which has no ``CLK`` pin; the check now skips such sources.
