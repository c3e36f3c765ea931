Bank routing
============

The bank was taken from commit b0e5d1b through synthesis, placement, clock tree, routing, fill and GDS, and its views were written from the routed database, with ``make -f flow.mk bank-abstract`` (ORFS on 8 threads). The sign-off run (``signoff run signoff/tss_bank.toml -j 8``) timed it on its own extracted parasitics with propagated clocks, in modes ``func`` and ``shift`` at SS, TT and FF. Every figure that involves a way RAM rests on its typical-only Liberty view and is an estimate.

.. image:: pictures/tss_bank_route.png

Clock tree
----------

The tree is built from BUFx12_ASAP7_75t_L, with clock wires estimated on M5 (19 ohm/um) in place of the platform's 51 ohm/um. The eight RAM clock pins are taken off ``clk`` before the tree is built, so that the tree builder makes no macro tree for them. Afterwards each RAM gets a BUFx12 at its clock pins, and the four buffers are fed from the net of the register tree that brings the RAM clocks nearest to 25 ps ahead of the flops' mean arrival. The read paths out of the RAMs are the bank's longest, and the RAMs' 50 ps hold time is met with few hold buffers on their inputs.

The first tree hung the RAM pins on the nearest leaf net instead. All eight (25 fF each) landed on one leaf, 30 to 40 um from its buffer::

    cts: u_way0.u_regfile/rclk on clknet_3_7__leaf_clk_regs, 39.6 um from its driver
     337.47 source latency u_way0.u_regfile/rclk ^
    -145.58 target latency update_way[3]$_DFF_P_/CLK ^
    [INFO RSZ-0032] Inserted 967 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With one buffer per RAM, the tap level was chosen from the figures below, taken before any repair on placement parasitics. The flops' mean arrival was 173 ps at SS. The RAM pins count in the skew across both levels, so the lead was held to 25 ps.

.. list-table::
   :header-rows: 1

   * - RAM buffers fed from
     - RAM clock at SS (ps)
     - worst RAM input hold at FF (ps)
     - RAM inputs under 10 ps of hold at FF
     - worst setup out of a RAM at SS (ps)
   * - first tree level after the root
     - 122
     - +18.9
     - 0
     - +88.2
   * - second level (chosen)
     - 148
     - +3.5
     - 14
     - +49.1
   * - trunk of the ungated registers
     - 169
     - -3.2
     - 41
     - +19.7
   * - its first fan-out net
     - 205
     - -23.3
     - 141
     - -15.9

After the tree, on placement parasitics, the flops are clocked at 171.6 ps on average at SS and the RAMs at 146.7 ps. Sign-off reads a mean register arrival of 162 ps at SS and 93 ps at FF, 27.9 ps of skew and 28.9 ps of clock slew at TT. On the extracted bank the latest clock pin is reached 190 ps after the clock port at SS with the 5% derate, against the bank's 250 ps budget, and the earliest, a RAM's read clock, at 143 ps.

The flow times ``scan_en`` no longer. It was an input delay on the ideal clock, and after the tree it asked for a hold buffer at every scan flop (-132 ps at SS on the ``SE`` pins). It is static in both modes and sign-off holds it by case analysis.

Runs
----

Run 1 went from synthesis to GDS in 14 minutes and failed sign-off on three checks::

    FAIL  slack   fail setup/func/SS: -0.000842 ns (at least 0), compare_after_writeback$_DFF_P_/QN to out_desc[8]$_DFF_P_/D
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
    FAIL  ir      fail drop/VSS: 1.1243 % (at most 1), 7.87 mV at ram_clock_buffer_2 (49.464, 41.58)

The scan chain is stitched after the ports are buffered, so the last scan flop drove ``scan_out`` directly. The CTS hook now buffers that port. The drop sat in the RAM pin channels. The core's M5 straps came every 5.4 um, and the halo of each RAM grid cut one strap of the pair in both channels, so the RAM clock buffers there were fed over about 5 um of M2 rail. The M5 straps now come every 2.7 um.

Run 2 stopped in global routing with one overflow on M6, at the south-east corner of way 1::

    violation type: Horizontal congestion
        capacity:4 usage:5 overflow:1
        bbox = (30.2100, 9.6900) - (30.7800, 10.2600) on Layer -
    [ERROR GRT-0116] Global routing finished with congestion.

Over the RAMs M6 is the only free horizontal layer, and its straps and the top's bands are obstructions already, so the global router now holds back 10% of M6 instead of the platform's 25%. The route then passed, but sign-off missed setup by 1.6 ps on ``out_desc[1]``. Global routing had read +23.1 ps on that path. After extraction its data arrived 15.7 ps later and its capture clock 9 ps earlier. Setup is now repaired to a 40 ps margin at CTS and at global routing. Run 3 restarted from the clock tree and met every check but ``record``. The official run repeated it from synthesis into ``build/flow`` with the same databases (equal checksums at every stage).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3 and official
   * - setup WNS at SS, func
     - -0.8 ps
     - -1.6 ps
     - +13.2 ps
   * - setup WNS at TT and FF, func
     -
     - +99.4 / +133.4 ps
     - +110.8 / +143.4 ps
   * - hold at FF, func and shift
     - +8.6 ps
     - +7.7 ps
     - +8.1 ps
   * - hold at SS
     - +25.4 ps
     - +27.9 ps
     - +28.1 ps
   * - static drop, worst net
     - 1.12% (VSS)
     - 0.52%
     - 0.52% (3.6 mV)
   * - global route overflow
     - 0
     - 1, then 0
     - 0
   * - detailed route violations
     - 0
     - 0
     - 0
   * - standard cells (placed, without fill)
     - 3,731
     - 3,687
     - 3,686
   * - cell area
     - 455.7 um2
     - 451.1 um2
     - 451.1 um2
   * - hold buffers
     - 292 (4.7%)
     -
     - 250 (4.0%)
   * - wire length
     - 32,474 um
     - 30,715 um
     - 30,691 um
   * - power at TT, workload
     - 29.5 mW
     - 29.5 mW
     - 29.5 mW (27.9 in the RAMs)

The worst setup path starts at ``compare_after_writeback`` and passes 15 cells (the write-back compare, the way select and the response mux) to ``out_desc[1]``. Hold at FF is tightest on the scan input of ``input_id[3]`` and on the port inputs, whose budget starts at the registers' mean arrival.

Stage times of the official run on 8 threads of the shared machine:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 21
   * - floorplan, macros, taps, grid
     - 44
   * - placement
     - 99
   * - clock tree and repair
     - 35
   * - global routing and repair
     - 42
   * - detailed routing
     - 733
   * - fill cells, fill, GDS merge, final report
     - 46
   * - views, three sessions
     - about 50

Sign-off
--------

Sign-off passes 27 checks on the routed bank: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc (no marker outside the 15 rules that stock blocks break), lvs and all eight timing checks. Antenna, frozen, rebuilt, levels, goals and faults have nothing to judge. The ``record`` check fails because ``runs/signoff.csv`` has no row for the bank yet. It stands in the pending list, and the run ends ``SIGNOFF OPEN``.

The views were written from ``6_final`` with its SPEF, one corner a session and without port drivers. Clock to ``out_valid`` at 1.44 fF is 243.7 ps at WC, 175.4 ps at TC and 136.5 ps at BC. The abstract LEF keeps M6 blocked but for the eight bands left to the top, and no M6 wire of the bank lies in a band. It came out equal to the LEF of the placed bank, so it kept its date.

Project checks
--------------

On the routed bank, ``check-design-targets`` passes every figure (utilization 53.8%, aspect 1.610 to 1, no SLVT cell, 250 hold buffers at 4.0% of the cell area, 0.52% of drop from the sign-off run), ``check-scan-shift`` shifts the one chain of 302 flops through ``scan_out`` with its new buffer, and ``check-reset-x`` finds no control output unknown after reset on the synthesized and on the final netlist.

``check-flat-timing`` and ``check-clock-table`` were run with the bank's sign-off netlist and parasitics and the top's placed database. Both fail on the top, which has no tree yet. Flat timing runs with ideal clocks and misses setup by 492.2 ps and FF hold by 11.6 ps on top-level paths. The clock table stops because 13,736 of the top's clock pins hang on ``clk`` with no buffer. All 1,240 clock pins of the four bank copies are buffered. Neither says anything about the bank's paths in place until the top has its tree.

Scan enable constrained again
-----------------------------

The false path that took ``scan_en`` out of the flow's timing left every scan flop's ``SE`` pin an unconstrained endpoint, and the CI flow check failed on it at global placement (``ci: unconstrained endpoints or unclocked registers``). The flow now gives ``scan_en`` an input delay of 0 from the registers' mean clock arrival, as the top does, so its pins stay constrained and need no hold buffers after the tree. The bank was rebuilt from synthesis to views with that constraint at commit e45b3ba (``make -f flow.mk bank-abstract FLOW_WORK=build/bank2/flow``) and signed off again (``signoff run signoff/tss_bank.toml -D flow=build/bank2/flow``). Every check passed but ``record``, which then started ``runs/signoff.csv`` with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - b0e5d1b
     - e45b3ba
   * - setup at SS
     - +13.2 ps
     - +32.5 ps
   * - hold at FF
     - +8.1 ps
     - +8.0 ps
   * - cell area
     - 451.1 um2
     - 456.8 um2
   * - utilization
     - 53.8%
     - 54.0%
   * - mean clock arrival at SS, skew
     - 162 ps, 27.9 ps
     - 162 ps, 25.2 ps
   * - static drop
     - 0.52%
     - 0.52%
   * - DRC violations
     - 0
     - 0

The top's runs of this round still read the views of the b0e5d1b bank.

Rebuild from the committed files
--------------------------------

The bank was built again on a new machine from the committed files at commit d165292 (``make bank-abstract``, 8 threads, 24 minutes from synthesis to the three views), and signed off again (``signoff run signoff/tss_bank.toml -j 6``, 8 minutes). The run ends SIGNOFF PASS with 28 checks, and its figures equal those of the e45b3ba bank: setup +32.5 ps at SS, hold +8.0 ps at FF, clock latency 162 ps and skew 25.2 ps, IR drop 0.52%, 3,741 placed cells, 0 DRC and router violations. The bank's own checks on the routed bank all pass::

    utilization                54.0%                  52% within 3 points            ok
    aspect, width to height    1.610 to 1             1.6 to 1 within 5%             ok
    SLVT cells                 0 of 3741, 0.0%        at most 25%                    ok
    hold buffers (hold*)       288, 4.6% of area      under 10% of cell area         ok
    IR drop, tss_bank          0.52%                  at most 1.0%                   ok
    scan-shift: tss_bank, 302 scan flops on 1 chains, 0 on none
    0     scan_in to scan_out                                       302       302       true      true    ok
    reset-x: every control output known after reset

The platform's steps follow file dates, and a touched RTL file of the top took this bank from synthesis through global route once more in the same build; the run was stopped in detailed routing, and the routed database, GDS and views of the signed-off bank were kept by dating their files after the rerun ones, so that the platform took them as current. The synthesized netlist that signoff reads was written again by that rerun, byte for byte the one that the sign-off run had read (the SHA-256 in its report.json). The bank's flow now reruns only when the content of its inputs changes (``flow/bank.mk``).

On another new machine, at commit c3895cb, ``make bank-abstract FLOW_CORES=8`` took the bank from synthesis to its three views in 17 minutes, and ``signoff run signoff/tss_bank.toml -j 4 --record`` ended ``SIGNOFF PASS tss_bank: 27 passed`` with the same figures: setup +32.5 ps, hold +8.0 ps, 29.542 mW, 3,062 synthesized cells, 32,784 um of wire.
