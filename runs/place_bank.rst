Bank placement
==============

The bank was taken from the RTL of commit 185fba7 through synthesis, floorplan, scan insertion and placement with ``make -f flow.mk bank-place``, and its abstract and timing views were written from the placed database with ``make -f flow.mk bank-abstract``. Timing is at SS (WC) with the 5% derates, 10% on the way RAMs, 30 ps of setup uncertainty and ideal clocks, on placement parasitics. Hold is read at FF (BC) on the same database, before any hold repair. Clock tree, routing and extraction were not run.

.. image:: pictures/tss_bank_place.png

Outline
-------

The outline script derives the bank from its synthesized cells with every flop at its scan size, 8% for taps and placement repair, the four way RAMs, 52% utilization and 1.6 to 1. The bank came out far smaller than the plan's 101 x 63 um, because its netlist has 3,066 cells against the planned 18,000. The RAMs (33.6 um tall) now fill most of the height, and the logic takes the 8 um band between them and the ports and the column between the two pairs.

The first floorplan put the core on the die edge. ``check_power_grid`` then failed on VSS, since pdngen dropped the M2-to-M5 vias of the rail that lies half outside the die::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (65.1000 um, 0.0010 um) for VSS
    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (69.552um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The core now keeps one row pair (0.54 um) from the south and north edges, and the die height is solved so that the die keeps 1.6 to 1 with the core at 52%. Both nets then pass (``PSM-0040 All shapes on net VSS are connected``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan
     - placed bank
   * - die
     - 69.552 x 43.200 um
     - 70.416 x 43.740 um
   * - aspect
     - 1.61 to 1
     - 1.61 to 1
   * - utilization (cells, taps and RAMs over the core)
     - 52.7%
     - 52.7%
   * - standard cells after placement
     - 
     - 3,098 (408 um2)
   * - scan flops, one chain on ``clk``
     - 302
     - 302
   * - setup WNS / TNS at SS
     - 
     - +30.9 ps / 0
   * - worst hold at FF, before repair
     - 
     - -4.6 ps
   * - VSS grid
     - open at the south rail
     - connected

The worst setup paths start at a way RAM's read clock and pass 15 gates (tag compare, way select, update) to the update and response registers, with 31 to 50 ps to spare. Output ports leave their registers with 31 ps to spare against the bank's 850 ps output budget.

The first run of the CI check (``make -f flow.mk ci-flow``) failed on that database with 527 items: the VSS rail above, and the supply pins of 263 buffers that global placement had added, which get their nets only from ``global_connect``. The check now applies the grid's connection rules before it judges the pins, and passes on the bank above in about three minutes from a clean build on four cores.

The floorplan check (``make -f flow.mk bank-check``) passes every figure, and the early sign-off run (``make -f flow.mk bank-early``) ends SIGNOFF PARTIAL with lock, placement taps, constraints, exceptions and sdc passed. ``make -f flow.mk check-floorplan-case`` shows the check failing with 12 misses on the hand-made bank in tests/cases.
