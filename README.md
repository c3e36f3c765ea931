# duffel-TSS

duffel-TSS is the tag-switch scheduler of a 48-core DPU. Cores hold packet work under 32-bit flow tags that are ordered, atomic or untagged, and ask the scheduler to switch their work to another flow, to take new work or to release it. The scheduler grants each request once the flow rules allow it: one core at a time in an atomic flow, and departures in arrival order from an ordered flow. It is built in ASAP7 at 900 MHz as one top level, `tss_top`, with four placed copies of one hardened flow-bank partition, `tss_bank`, and 21 SRAM macros.

![tss_top final](runs/pictures/tss_top_final_pass5.png)

The last routed top: the frozen RTL (commit `13e0340`) with the flow of commit `1deba7c` (the fifth pass, 1.30 to 1), drawn by the flow's final report from `6_final.odb` (`make top-final`). The four banks sit above and below the spine, with RAMs beside and between them. The globally routed 2 to 1 top of the sixth pass is in `runs/outline_top.rst`.

The design is not signed off. The bank's whole sign-off run ends SIGNOFF PASS on a build that has the hand-off views; on the latest rebuild, which has no final top and so no views, it passed its other 28 checks and failed `rebuilt` alone (`runs/outline_top.rst`, Fifth run). The last routed top is the fifth pass (frozen RTL of commit `13e0340`, flow of commit `1deba7c`, outline 245.4 x 189.0 um at 1.30 to 1): its whole sign-off run ends SIGNOFF FAIL with 22 checks passed, since setup at SS misses by 61.7 ps on 34 endpoints, 6 clock pins are over the clock slew limit and 2 data pins over the slew limit (`runs/route_top.rst`). Hold, the DRC deck, LVS trace, routing, placement and equivalence pass, and `make check-power-drop` reads 1.46% on VDD and 1.23% on VSS against 2%.

The sixth pass moves the top to the 2 to 1 outline of the revised plan, 304.56 x 152.28 um, with the banks in two rows in the middle and the top's logic in a spine and two flanks, and its tree hangs the bank clock ports on an H from the spine's centre. Its runs and what each one found are recorded in `runs/outline_top.rst`. The latest, the seventh run (RTL of commit `f421482`, flow of commit `01f2b5e` up to the global route), routes globally on M2 to M7 with no overflow after 7 extra iterations and ends that stage at +30.0 ps of setup on the calibrated estimate, with hold at -21.8 ps left to the ECO. Its detailed route runs one iteration a step in the router's single-step mode, in parts that a later `make top-route` goes on from. Two parts (flows of commits `8f9158a` and `07024ae`) reached 286 violations after 17 steps, but the machine that held them was replaced with its build folder. Both levels were built again from the committed files at commit `2c2128a`; the top's tree and global route came out as in the seventh run, and its route's new part repeats the seventh run's counts, 23,672 violations after 3 steps. The route is not finished; the flow now thins the fault window for the global placement, and the next route begins from that top's global route.

The README's routed figures therefore stay those of the fifth pass, whose RTL (commit `13e0340`) lacks the RTL changes of commits `77f8926`, `284c29d`, `cc18d7d`, `6458e86` and `f421482`. The top's aspect (1.30 to 1 as routed) is a listed miss until a 2 to 1 top is routed.

RTL freeze is declared at commit `13e0340`. From it on, every RTL change names the report, review finding or failing test that calls for it. There have been six: the spare-descriptor count of the work-add port (second pass), the duplicated queue valid bits of commit `77f8926` (fifth pass's sign-off timing report), the stored flow signatures of commit `284c29d` (the sixth pass's tree-stage timing report), the request and work-add ready cleared from the reset synchronizer (commit `cc18d7d`, bench run `test=reset_ports`), grant valid cleared likewise (commit `6458e86`, the bench's reset monitor) and the way queue filled in the order of its FULL answers (commit `f421482`, bench run `test=order`). The last three have a converged global route (the sixth pass's seventh run) and an unfinished detailed route.

## Targets and results

The bench, coverage and mutant figures of both levels come from the RTL of commit `f421482` with the bench of commit `5d7fcf0` (the bank's bench runs the bank inside the top's RTL; coverage and mutants by `signoff run ... --only coverage,mutants` at commit `8f9158a`, with the same figures and survivors as with the bench of commit `f284bf5`). The gate replay's figures come from the fifth pass's netlists with the check of commit `9936afc`, and from the synthesized netlist of the RTL of commit `f421482` with the check of commit `02de7e7`. The bank's routed figures come from its whole sign-off run on the bank rebuilt at commit `d9aeafe` (its RTL unchanged since commit `86e45b5`; the same figures as at commits `c3895cb` and `d165292`, and again on the bank rebuilt at commit `3a48624`, `runs/route_bank.rst` and `runs/outline_top.rst`). The top's final figures (sign-off, clock table, flat timing, power and drop, design targets) come from the fifth pass: the frozen RTL (commit `13e0340`) built with the flow of commit `1deba7c`. The top's scan shift is the fourth pass's (flow of commits `c3895cb` and `e87637b`), since it was not run again. Every routed figure rests on the RAMs' typical-only Liberty views, and every figure of the top on the bank's Liberty views, since sign-off times the top with them and not flat.

| target | required | measured | run |
|---|---|---|---|
| sustained rate, uniform-hash workload | at least 1.5 switches per cycle | 1.688 at 20 scoreboard entries | bench `test=workload` |
| uncontended switch latency | at most 13 cycles | 13 | bench `test=latency` |
| setup at SS, 1.111 ns, bank | no negative slack | +32.5 ps, routed and extracted | `signoff run signoff/tss_bank.toml` |
| hold at FF, bank | no negative slack | +8.0 ps, routed and extracted | same |
| setup at SS, 1.111 ns, top | no negative slack | -61.7 ps on 34 endpoints in func, routed and extracted, after the ECO's 755 swaps to LVT (-103.5 ps on 231 endpoints before them); shift meets. The fourth pass met by 2.6 ps | `signoff run signoff/tss_top.toml` on the final top |
| hold, top | no negative slack | +4.9 ps at FF, func and shift | same |
| top global route | no overflow | 0, after 19 extra iterations (fifth pass, 1.30 to 1); 2 to 1 with the RTL of commit `f421482`: 0 after 7 extra iterations, and setup +30.0 ps after the stage's repair on the calibrated estimate (sixth pass, seventh run); with the fault window thinned for the global placement, 0 after 10 extra iterations and setup +30.2 ps (eighth run, flow of commit `737ad5f`, 3 threads) | `make top-grt`, `runs/route_top.rst`, `runs/outline_top.rst` |
| top detailed route and layout checks | no violation | 0 router violations after 8 iterations (35,867 after the first), 2 h 32 min on 11 threads; 0 antenna violations; sign-off's DRC deck, LVS trace, routing and placement checks pass | `make top-final`, `signoff run signoff/tss_top.toml` |
| top skew and insertion delay | within 100 ps across both levels; at most 595 ps | 127.7 ps of skew, a miss, and the latest sink at 533.3 ps (SS, late, derated); top flops 405.6 to 492.0 ps, bank flops 441.7 to 533.3 ps, the bank clock ports 298.7 to 359.9 ps; on the sixth pass's fourth tree (not routed, placement parasitics) 97.6 ps of skew and 544.4 ps of insertion, the bank ports within 1.1 ps of each other | `make check-clock-table` on the final top |
| flat timing, both levels | no negative slack | SS setup -61.7 ps on 35 endpoints, at sign-off's own worst path; SS hold +22.4 ps, FF hold +4.9 ps | `make check-flat-timing` on the final top |
| top slews | Liberty's and the specification's limits | 2 pins over 320 ps at SS (`place26003/A` at 387.2 ps, `clone31433/A` at 345.4 ps); 6 clock pins over the 60 ps clock slew limit at TT (134.9 ps at worst); no bank input over its 80 ps view limit | `signoff run signoff/tss_top.toml` |
| hold-buffer area and SLVT share, top | under 10% of cell area; at most 25% of cells | 1.8% (3,547 hold buffers), 0 of 96,549 cells SLVT; 61.2% utilization | `make check-design-targets LEVEL=tss_top` on the final top |
| top IR drop | at most 2% | not read by sign-off (see Open); `make check-power-drop` reads 1.46% on VDD and 1.23% on VSS at TT, from the bumps, with the workload's activity and 75.96 mW | `make check-power-drop` on the final top |
| top scan shift | every chain shifts | 8 chains of 14,538 flops in all, each at its netlist length and inversion (fourth pass; not run on the fifth) | `make check-scan-shift LEVEL=tss_top` |
| top function on gates | the bench passes on the synthesized and final netlists | sign-off's gate simulation fails from a fault of its own (see Open); the replay of the RTL bench's ports in Icarus equals the RTL at every compared output sample of all twelve runs, on the fifth pass's synthesized and final netlists (24 replays, 48 min 41 s); on the synthesized netlist of the RTL of commit `f421482`, all fourteen replays of the bench's twelve runs (the random run once for each of its four seeds; 2,785 s, two at a time); its final netlist does not exist yet | `make check-gate-replay` |
| top clock arrival at SS | balanced to the banks' mean | top flops 424.8 ps, bank flops near 424.7 ps, RAM clock pins 428.7 to 438.1 ps (the flow's estimates after the fourth pass's tree; not read on the fifth) | `runs/route_top.rst` |
| channels between banks | at most 12 um | 10.03 um above and below | `make check-design-targets LEVEL=tss_top` |
| bank clock insertion | at most 250 ps | 162 ps mean arrival at SS (sign-off's clock latency); 190 ps latest pin | `signoff run signoff/tss_bank.toml`, `runs/route_bank.rst` |
| bank clock skew | within the 100 ps across both levels | 25.2 ps inside the bank | `signoff run signoff/tss_bank.toml` |
| bank utilization, aspect and die area | 52%, 1.6 to 1; at most 3,120 um2 | 54.0%, 1.61 to 1, 3,080 um2 | `make check-design-targets LEVEL=tss_bank` on the routed bank |
| bank IR drop | at most 1% | 0.52% static | `signoff run signoff/tss_bank.toml` |
| hold-buffer area, bank | under 10% of cell area | 4.6% (288 buffers) | `make check-design-targets LEVEL=tss_bank` |
| SLVT share, bank | at most 25% of cells | 0% (LVT and RVT only) | same |
| bank scan shift and reset | every chain shifts, no control output unknown after reset | 1 chain of 302 flops shifted at its length and inversion; 4 control outputs known | `make check-scan-shift`, `make check-reset-x`, `LEVEL=tss_bank` |
| top reset | no control output unknown after reset | every control output known, on the synthesized netlist of the RTL of commit `f421482` | `make check-reset-x LEVEL=tss_top` |
| top aspect and die area | 2 to 1 (1.9 to 2.1); at most 46,400 um2 | routed: 1.30 to 1, a miss, 46,376 um2 (fifth pass); 2 to 1 (2.00 to 1, 46,378 um2): globally routed with no overflow on M2 to M7 (sixth pass, fourth, fifth and seventh runs, the seventh on the RTL of commit `f421482`), not yet routed in detail | `make check-design-targets LEVEL=tss_top`, `runs/outline_top.rst` |
| line and branch coverage | at least 90% each | top 99.78% and 98.96%, bank 100% and 97.30% | `signoff run ... --only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 28 and 17, bank 29 and 20 | `signoff run ... --only mutants` |
| cells, top | at most 160,000, the specification's ceiling (80,000 planned) | 84,874 counted by sign-off without buffers and ties, within the ceiling itself (94,465 synthesized, 15,078 registers, RTL of commit `f421482`) | `signoff run signoff/tss_top.toml --only size` |
| cells, bank | at most 6,200, the specification's ceiling (3,100 planned) | 2,824 counted by sign-off without buffers and ties, within the ceiling itself (3,062 synthesized); 3,741 placed after routing | `signoff run signoff/tss_bank.toml --only size` at commit `3a48624`, `runs/route_bank.rst` |

## Closed and open

Closed:
- the specification (with the restated sizes, the rate at 20 entries and the 2 to 1 floorplan), the interface document and the design review table, R13 to R17 included (`doc/`);
- the two Murphi models of the flow protocol, which pass with the rules that they found missing (`make model`, outside CI);
- the RTL of every unit, and the self-checking testbench with its reference model: all twelve runs of each level pass, coverage and mutants of both levels reach their bars, and CI runs all three; RTL freeze at commit `13e0340`, with later changes of their own reasons (commits `77f8926`, `284c29d`, `cc18d7d`, `6458e86` and `f421482`);
- the bank's back end and its whole sign-off run (SIGNOFF PASS), rebuilt from the committed files on two new machines with the same figures, and its own checks (design targets with the die area, scan shift, reset);
- the top's back end from synthesis to GDS at 1.30 to 1 (fifth pass, `make top-final`): global route with no overflow, detailed route with no router or antenna violation, an ECO by threshold swaps, final stage and GDS, with sign-off's hold in both modes, setup in shift, DRC deck, LVS trace, routing, placement, grid, macros, parasitics, corners, structure, crossings, equivalence and constraint checks passing;
- the top's power grid with bumps drawn from the floorplan's M9 straps (`make top-bumps`): `make check-power-drop` reads 1.46% on VDD and 1.23% on VSS on the fifth pass's final top, and 1.43% and 1.08% on the sixth pass's tree with the new bump list, against the top's 2%;
- the global route's estimate calibrated against the fifth pass's extraction (`make rc-fit`, `runs/rc_calibration.rst`): on that top the calibrated estimate reads -106.2 ps where the extraction reads -103.5 ps, against -57.5 ps with the platform's figures;
- the hand-off views of both levels (`make views`, `make clock-table`, `make budgets`, `make integration`), built and checked on the fifth pass, and compared with the committed copies by sign-off's rebuilt check;
- the function of the top's synthesized and final netlists against the RTL on all twelve bench runs of the fifth pass's bench, and of the synthesized netlist of the RTL of commit `f421482` on all twelve runs of the present bench, by `make check-gate-replay` (Icarus), which stands in for sign-off's gate simulation;
- CI: lock, design, bench, coverage and mutants of both levels, the bank through global placement, the top synthesized on that bank's views, the early checks of both levels and the floorplan check on a bad input.

Open (listed in `signoff/pending` where `signoff` judges them, or under a key without a colon where it does not):
- the top at 2 to 1 (`top_aspect`): no 2 to 1 top is routed. The RTL now in the tree (commit `f421482`) routes globally on this outline with no overflow on M2 to M7 and meets setup to the 30 ps margin on the calibrated estimate (seventh run). Its detailed route runs in parts that later sessions go on from. On a build since lost with its machine, 17 steps left 286 violations, 280 of them in one window of the spine's west half (x 100 to 140 um, y 60 to 80 um), the spine's most pin-dense, where the scoreboard's logic that feeds the way queue sits with few registers and more nets pass over than anywhere beside it; the top rebuilt from the committed files has 23,672 violations after 3 steps. The flow now thins that window for the global placement (`TSS_PLACE_THIN`, commit `737ad5f`, a partial placement blockage taken off again before legalization). Run to the global route (`make top-grt FLOW_CORES=3`), it brings the window's cells, pins and M2 and M3 guides down to its neighbours' level, converges after 10 extra iterations and ends the stage at +30.2 ps of setup on the calibrated estimate; its detailed route has not run, so whether it shortens the route is not known. Going on from a part costs one step of about 40 minutes that puts the count back to 1,200 to 2,600, so the route has to run from a part to its end in one session; the steps after that one took 10 to 40 minutes each. So this RTL has no layout, ECO or sign-off run of its own yet. Hold after the global route's setup rounds reads -21.8 ps on the estimate and is left to the ECO, which swaps threshold flavours only. The outline's earlier runs and what each found are in `runs/outline_top.rst`;
- setup at SS: -61.7 ps on the fifth pass's final top, in the scoreboard's `wait_full` matrix fed by `queue_valid`. The sixth pass's RTL splits that broadcast and stores the flow signatures; on the 2 to 1 outline the fourth run's global route meets setup with a 30 ps margin on the calibrated estimate, not yet routed or extracted;
- clock slews and skew on the fifth pass's final top: 6 clock pins over 60 ps at TT, and 127.7 ps of skew across both levels from bank clock ports 61 ps apart. The sixth pass's tree has leaves of at most 30 um and the bank ports on an H, but it is not routed, and on its tree the top's own flops spread widely (`runs/outline_top.rst`);
- two pins over the 320 ps slew limit at SS on the fifth pass's final top;
- sign-off's power and drop checks on the top (rows starting with 'tool:'): their activity run simulates the final netlist with the workload and fails with the gate simulation's symptom, so sign-off reads no power or drop for the top, and the project's stand-in above takes their place;
- sign-off's gate simulation of the top (a row starting with 'tool:'): with the RTL bench's stimulus, a combinational net of its simulated netlist (an OR4 of four request bits) kept its old value while its inputs changed, so core 1 was never granted; the same netlists pass all twelve runs in Icarus (`make check-gate-replay`), the project's own check, not sign-off;
- flat timing across both levels on the fifth pass's final top: SS setup -61.7 ps on 35 endpoints. The partition budgets (`doc/integration.rst`) show the bank's input budget too kind on that top (inputs arrive 906.8 ps after the bank's mean clock against 700 ps); restating it needs the bank rebuilt and the top's budgets of a routed 2 to 1 top;
- six mutants survive the last runs (RTL of commit `f421482`, bench of commit `5d7fcf0`). Three are equivalent by reasoning: bank 20, whose inverted bit is both stored and compared; top 1, which inverts bit 0 of one core's current type in port 0's copy of the leave decision for entry group 2, where that type is only ever ordered, atomic or untagged, so the inversion swaps ordered and atomic, which both leave, or turns untagged into the unused code 3, which does not (the mutated and original decisions were equal in every cycle of all twelve runs on the RTL of commit `284c29d`); and top 103, a clause of the core state's type update stuck at 0 (`rtl/tss_core_state.sv`), read as the earlier draw's survivor 102, whose clause fires only when the core's type is already untagged. The assertion runs that showed the first two were made on the RTL of commit `284c29d` and not repeated. Three change only an order that the specification leaves free, which no test can then tell apart: the completion order of two port-1 entries finishing together (survivor 18, in port 1's finish pick, which sets that order), the order of woken cores within a port (top 107, the eligibility of port 1's woken cores, 105 in the earlier draw), and the cycle in which a CONTROL write re-arms flow-entry injection across the ring crossing (top 93). Fixing those orders in the specification would give them a test.

## Building

The project needs the `signoff` command installed on this machine (it is the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`). Nothing else is fetched.

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench, coverage and mutants of both levels beside the bank through global placement with its checks, the top synthesized on views of that placed bank, the early constraint checks of both levels, and the floorplan check on a bad input |
| `make bench`, `make coverage` | the bench, or its coverage, on the RTL of both levels |
| `make model` | the Murphi models of the flow protocol, not in CI (80 s and 326 s at commit 86e45b5 on a loaded machine, the second over its five-minute aim) |
| `make bank-final`, `make bank-abstract` | the bank to GDS, and its views from the routed bank, one corner a session |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | the top through each stage on the bank's views (`top-eco`: timing and slews on extracted parasitics, threshold-flavour swaps where they miss, and fill); a stage runs again only when the content of its inputs or settings changes, and so does the bank's flow. The detailed route runs one iteration a step in the router's single-step mode, with the steps' arguments in `flow/tss_top/route_part.tcl`; `make top-route TSS_ROUTE_PART_MINUTES=N` stops it before a step that would end past N minutes and writes what it has (`5_2_route_part.odb`), and the next `make top-route` goes on from it at the cost of one more iteration. The top's route needs about 46 GB of memory on 11 threads |
| `make signoff` | both levels to GDS, the hand-off views and clock table, `signoff run` on each, and the project's own checks |
| `make views`, `make views-update` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode, databases, with a manifest of sizes and checksums), and the copy of the text views to `views/` |
| `make clock-table`, `make budgets`, `make integration` | the clock table of both levels at SS late and FF early, the bank's partition budgets against flat timing, and the generated parts of `doc/integration.rst` |
| `make top-units`, `make top-paths`, `make top-bumps` | registers by unit and region and density by region on a top stage, the worst paths by unit on the placed top, and the bump list of `signoff/tss_top.toml` from the floorplan's M9 straps |
| `scripts/route_faults.py`, `scripts/window_cells.tcl`, `scripts/window_units.tcl`, `scripts/guide_usage.py` | readings for the run records, with no make target: where a route's violations lie, the cells and pins of windows of a database, the units that a window's cells reach and the nets that span it, and the global route's guides by layer |
| `make rc-fit` | the global route's layer figures (`flow/tss_top/estimate_rc.tcl`) fitted to a routed top's extraction |
| `make check-flat-timing`, `make check-clock-table`, `make check-scan-shift`, `make check-reset-x`, `make check-design-targets` (the last three with `LEVEL=`), `make check-gate-replay` and `make check-power-drop` (the top only) | the project's own checks, each with a `-case` target that must fail on a bad input (and `check-design-targets-top-case` for the top's aspect and die area; `views-sdc-case`, `views-gds-case`, `clock-table-case`, `budgets-case` and `rc-fit-case` for the hand-off and calibration scripts) |

`build/` holds every build product and is never committed. A rehearsal of `.ci/run` in a fresh clone with an empty home folder and a bare environment passed at commit `737ad5f` on a new machine in 8 minutes 40 seconds, with nothing heavy beside it (at commit `2c2128a` in 10 minutes 43 seconds beside the top's tree stage; earlier rehearsals took 7 minutes 41 seconds on an idle machine to 17 minutes 55 seconds beside a whole sign-off run).
