Trial synthesis and scoreboard depth
====================================

The first synthesis of both levels was run to set ``SB_DEPTH`` and to restate the planned sizes. The top was synthesized with its banks as black boxes.

Cell counts
-----------

Mapped counts come from the flow's synthesis (``make top-synth`` and ``make bank-synth``, ASAP7 at the WC corner, LVT and RVT). Counts by unit come from a generic-gate synthesis of the top with its hierarchy kept (Yosys ``read_slang --keep-hierarchy``, ``abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX``), so they compare units with each other and are not ASAP7 cells.

.. list-table:: Mapped cells
   :header-rows: 1

   * - level
     - SB_DEPTH
     - cells
     - buffers
     - flops
     - clock gates
     - cell area (um2)
   * - ``tss_bank``
     - n/a
     - 3,066
     - 236
     - 302
     - 3
     - 1,481 with its four RAMs
   * - ``tss_top``
     - 32
     - 114,476
     - 13,091
     - 15,861
     - 176
     - 22,423 with banks and RAMs

.. list-table:: Generic gates by unit of the top
   :header-rows: 1

   * - unit
     - SB_DEPTH 16
     - SB_DEPTH 32
   * - ``tss_scoreboard``
     - 49,355
     - 107,707
   * - ``tss_core_state``
     - 12,710
     - 12,710
   * - ``tss_admit`` (4)
     - 9,215
     - 9,215
   * - ``tss_core_fifo`` (2)
     - 7,996
     - 7,996
   * - ``tss_desc``
     - 6,835
     - 6,832
   * - ``tss_find_first`` (44)
     - 6,346
     - 7,089
   * - ``tss_grant``
     - 5,506
     - 5,500
   * - rest
     - 6,521
     - 6,601
   * - total
     - 104,484
     - 163,650

The scoreboard grows as its dependency and age matrices do, about 2,800 generic gates for each entry plus 17 for each pair of entries. Mapped cells ran at 0.70 of the generic count at 32 entries. On that ratio the top has about 73,000 cells at 16 entries, 83,000 at 20 and 115,000 at 32, and the whole design, with four banks of about 2,500 cells each after buffering, about 83,000, 93,000 and 125,000.

Sustained rate
--------------

The uniform-hash workload (bench run ``test=workload``) was run on the RTL at four depths.

.. list-table::
   :header-rows: 1

   * - SB_DEPTH
     - switches per cycle
   * - 16
     - 1.56
   * - 20
     - 1.69
   * - 24
     - 1.76
   * - 32
     - 1.82

Choice
------

``SB_DEPTH`` is 20. The whole design then comes to about 93,000 cells against the requirements' 88,000, and 16 entries would give about 83,000, but at 16 the rate is only 4% above 1.5 switches per cycle. At 20 it is 1.69, 13% above the goal, and each of the four admission lanes holds five entries. The bench run ``test=flows`` also failed at 16 entries with wrong work handles in three GET_WORK grants, which the run at 20 entries does not show. That failure is not yet explained and is listed as open.

Measured at the chosen depth
----------------------------

The flow's synthesis of commit 0e9fac0, at 20 entries, gave the top 80,802 cells, of which 8,198 are buffers and ties and 12,991 are flops, so about 72,600 logic cells. With four banks of 3,066 cells the whole design has 93,066 cells. Commit 0a37fd9 gave the top 80,293 cells (``runs/place_top_registered.rst``).

Restated sizes
--------------

The planned sizes do not hold at either level. The bank is about 2,500 cells against the plan's 18,000, because its pipeline and its four RAMs are all that it needs. The top is about 80,000 against the plan's 16,000 and the architecture's 25,000 to 30,000, because of the scoreboard's matrices and the per-core state. The specification's limits give the top 32,000 cells, and sign-off allows 1.5 times that in the synthesized netlist, so the top's size is an open miss (signoff/pending) until the scoreboard is made smaller.

Size by unit, frozen RTL
------------------------

To see where the top's cells lie, the frozen RTL (commit 13e0340) was synthesized once more with the flow's own settings but with its hierarchy kept (``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0``, in a scratch build folder, not committed). Kept hierarchy stops optimization across units, so the total is 97,202 cells against the flat 86,892. Each unit's figure includes its submodules (hashes, find-first and round-robin pickers):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
   * - ``u_scoreboard``
     - 34,146
     - 35.1%
   * - ``u_core_state``
     - 20,892
     - 21.5%
   * - ``u_desc``
     - 14,036
     - 14.4%
   * - ``u_admit``, four ports
     - 11,604
     - 11.9%
   * - ``u_req_in``, four ports
     - 4,803
     - 4.9%
   * - ``u_grant``
     - 4,497
     - 4.6%
   * - ``u_ring``
     - 2,750
     - 2.8%
   * - ``u_way_queue``
     - 1,801
     - 1.9%
   * - ``u_promote``, ``u_core_ctx``, ``u_add_in``, ``u_reset`` and the top's own cells
     - 2,673
     - 2.8%

The top's limit of 48,000 cells cannot be met by trimming one unit: without its scoreboard the top would still hold 63,056 cells in this count. Meeting it needs the top's logic to shrink by about half, or part of it to move into the banks, each of which holds about 3,000 cells against the plan's 18,000. Either is a change of the architecture and not made here.
