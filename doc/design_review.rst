Design review
=============

The plan "duffel-TSS architecture" was reviewed against "duffel-TSS requirements" before any design work, by readers who had no part in it and worked concrete cases through it. A second reading of the plan added cases S1 to S5, and a reading of its revision after RTL freeze added R14 to R17. Each row gives the failing case, its severity, the change that was made, and the test or run that covers it. Every case in this table held for the plan as reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The old flow's tag and type were only in the descriptor RAM, so a switch could not hash its old flow at edge 2, and an ordered switch took 14 edges.
     - high
     - ``tss_core_state`` keeps each core's tag and type in flops.
     - bench run ``test=latency`` (four requests in one cycle; ``switch_latency_cycles``)
   * - R2
     - A bank cannot promote a waiter, because the next link and the waiter's core are held in the top, and a leave right behind a join could read a link not yet written.
     - high
     - Two-pass promotion, leaves wait for earlier joins' link writes, and the flow is locked between the passes (specification, Scoreboard, rules 4 and 7).
     - pipeline model; bench run ``test=flows``
   * - R3
     - Added ordered work sat in its flow list and its group ready list at once, with one link field.
     - high
     - Added work waits only in its ready list and joins its flow when a core takes it.
     - message model; bench run ``test=work``
   * - R4
     - The head of an ordered flow that came from the work-add port had no holder core.
     - medium
     - Removed by R3.
     - message model; bench run ``test=work``
   * - R5
     - An overlapped switch whose join parked gave up its entry while its leave was unissued, and a join could overtake its own leave.
     - high
     - An entry is freed only once all its operations are answered, and the leave always issues first (rules 3 and 8).
     - pipeline model; bench run ``test=flows``
   * - R6
     - A wake-up arriving with every scoreboard entry in use had nowhere to go.
     - high
     - Resume flags, admitted ahead of the ports, and port admission only while free entries outnumber set flags (rules 1 and 10).
     - pipeline model with two entries; bench run ``test=ways``
   * - R7
     - The context RAM was never initialized.
     - medium
     - The reset sweep writes all 64 words with mask 0x0001 and no held descriptor.
     - bench run ``test=resets``; gate-level runs from random and all-ones starts
   * - R8
     - A ring access across a core-only reset hung or ran twice, and one during core reset was accepted with nobody to answer it.
     - high
     - Ready flag into the ring domain, NOT_READY answers, withdrawal, and a handshake that returns to idle on either reset.
     - bench run ``test=resets``
   * - R9
     - A second request from a parked core was acted on and freed a linked descriptor.
     - medium
     - Busy bit per core; such a request is dropped and counted.
     - bench run ``test=errors``
   * - R10
     - The clock insertion budget reached about 613 ps against 595 ps.
     - high
     - 40 ps driver, 220 ps to a bank clock pin, 250 ps inside a bank.
     - clock-table script on the routed levels
   * - R11
     - Full-tag scoreboard compares would exceed the top's estimate, and the spine was sized by its RAMs.
     - high
     - 16-bit signatures, spine sized from the top's cell area, estimate restated after trial synthesis.
     - trial synthesis record in ``runs``; placed spine utilization
   * - R12
     - The throughput margin at 32 entries was overstated.
     - medium
     - Margin restated, and the rate restated at the depth chosen.
     - bench run ``test=workload`` (``switches_per_cycle``)
   * - R13
     - Four 1.6 to 1 banks in two rows with channels of 12 um or less cannot make a 2 to 1 top.
     - medium
     - Fixed by the revised outline. The top's logic takes more area than the four banks, so it fills a spine between the bank rows and two flanks beside them, and the die is 304.56 x 152.28 um (2.00 to 1, 46,378 um2) with no empty area.
     - ``make check-design-targets LEVEL=tss_top`` (aspect within 1.9 to 2.1); floorplan log of the sixth pass
   * - S1
     - A core promoted while its request still holds its entry was never woken, because only a parked request's promotion set the resume flag.
     - high
     - A waiting flag is set by any answer WAIT or NOT_HOLDER, and a promotion of a waiting core sets its resume flag, parked or not (rule 10).
     - pipeline model; bench run ``test=flows``
   * - S2
     - It was not stated whether a flow is its tag alone or its tag and type.
     - medium
     - Tag and type together identify a flow, and the bank compares both. Hash and signature use the tag alone.
     - bench run ``test=flows``
   * - S3
     - A join waiting for a free way lost its place, so a later core out of the same ordered flow could take the new flow first.
     - high
     - Way queue, and no allocation by any other join while it is not empty (specification, Way queue, and rule 6).
     - pipeline model; bench run ``test=ways``
   * - S4
     - A work grant wrote back a whole context word and lost a group mask written over the ring meanwhile.
     - medium
     - Every context update is a read and a write in consecutive accesses that change only the writer's field and its parity.
     - bench run ``test=work``
   * - S5
     - GET_WORK from a core that still held work lost the old descriptor.
     - medium
     - GET_WORK from a core with work first performs a full RELEASE.
     - bench run ``test=work``
   * - R14
     - The revised plan kept 20 scoreboard entries without stating the rate there. A rough queue model gives about 1.39 switches per cycle at 20 entries, below the 1.5 goal.
     - high as read
     - None to the design. The RTL bench sustains 1.688 switches per cycle at 20 entries (1.56 at 16, 1.76 at 24), and the specification now states that rate at the chosen depth and that the model is pessimistic (Sizing).
     - bench run ``test=workload``, ``FIGURE switches_per_cycle`` (1.688 at commit 77f8926)
   * - R15
     - A spine of about 151 x 63 um cannot hold the scoreboard, the admission lanes, the request registers and two descriptor RAM pairs.
     - medium
     - Both RAM pairs stand in the east flank, one beside each bank row, so that the descriptor store's single-cycle paths stay in one flank (the third run, with a pair in each flank, stretched them across the die). The placer has no fence, since only registers keep their unit's name in the flattened netlist. As placed in the sixth pass's fourth run (flow of commit 9c7471f), 2,772 of the scoreboard's 4,238 registers are in the spine and 1,461 in the west flank, 2,059 of the descriptor store's 2,071 are in the east flank, and the regions' cell densities are 0.469 (west), 0.429 (spine) and 0.376 (east).
     - ``make top-units`` on the fourth run's placed top (registers by unit and region, density by region) and its placement picture
   * - R16
     - Request registers below the pins of ports 0 and 3 would add about 183 um of wire to the ``queue_valid`` to ``wait_full`` path.
     - high
     - Ports 0 and 3 take the half of their flank next to the banks, and each request port keeps four copies of ``queue_valid``, one for each group of five scoreboard entries (R17). The placer still puts most request registers in the flanks with the admission lanes, not at the scoreboard: 255 of 956 are in the spine in the fourth run (none in the second). The wire that this leaves is repaired, not removed: at the fourth run's global route the ``queue_valid`` to ``wait_full`` cone reads +30.4 ps, port 0's inputs +36.9 ps and port 3's +57.7 ps at SS on the calibrated estimate.
     - timing at global route of the ``queue_valid`` paths and the input paths of ports 0 and 3 (runs document, sixth pass, fourth run)
   * - R17
     - Duplicated registers with equal inputs are merged back into one by synthesis, unseen by equivalence.
     - medium
     - Each copy carries a keep attribute.
     - the synthesized netlist of commit 77f8926 holds all 32 copies (``g_port[p].u_req_in.group_queue_valid[i]``, four ports of four groups of two bits)
