# duffel-TSS

duffel-TSS is the tag-switch scheduler of a 48-core DPU. Cores hold packet work under 32-bit flow tags that are ordered, atomic or untagged, and ask the scheduler to switch their work to another flow, to take new work or to release it. The scheduler grants each request once the flow rules allow it: one core at a time in an atomic flow, and departures in arrival order from an ordered flow. It is built in ASAP7 at 900 MHz as one top level, `tss_top`, with four placed copies of one hardened flow-bank partition, `tss_bank`, and 21 SRAM macros.

![tss_top final](runs/pictures/tss_top_final_pass5.png)

The final top of the frozen RTL (commit `13e0340`) with the flow of commit `1deba7c` (the fifth pass), drawn by the flow's final report from `6_final.odb` (`make top-final`). The four banks sit above and below the spine, with RAMs beside and between them.

The design is not signed off. The bank's whole sign-off run ends SIGNOFF PASS. The top's fifth pass was built from the committed files of commit `1deba7c` on a new machine, with a denser power grid and an input slew limit in the bank's timing views. Its whole sign-off run ends SIGNOFF FAIL with 22 checks passed, since setup at SS misses by 61.7 ps on 34 endpoints, where the fourth pass met it by 2.6 ps with the same RTL (`runs/route_top.rst`). The power grid now meets its share: `make check-power-drop`, the project's stand-in for sign-off's drop check, reads 1.46% on VDD and 1.23% on VSS against 2% (3.39% and 4.13% in the fourth pass). Hold meets at FF by 4.9 ps, and the DRC deck, LVS trace, routing, placement and equivalence checks pass. What stays open is that setup miss, 6 clock pins over the clock slew limit, 2 pins over the data slew limit and 127.7 ps of clock skew across both levels (all new in this pass), the top's size (78,015 cells against 48,000), and three checks that sign-off cannot run on this top (gatesim, power, ir: its simulation of the netlist loses a combinational update, while the same netlist replays the RTL bench correctly in Icarus).

RTL freeze is declared at commit `13e0340`. From it on, every RTL change names the report, review finding or failing test that calls for it. The frozen RTL differs from that of the second pass in one change, made for that pass's worst setup path (the spare-descriptor count of the work-add port, `runs/route_top.rst`).

## Targets and results

Bench, coverage and mutant figures come from the RTL of commits `d165292` and `98d5c29` (the same figures at both). The bank's routed figures come from its whole sign-off run on the bank rebuilt at commit `d9aeafe` (its RTL unchanged since commit `86e45b5`; the same figures as at commits `c3895cb` and `d165292`, `runs/route_bank.rst`). The top's final figures (sign-off, clock table, flat timing, power and drop, design targets) come from the fifth pass: the frozen RTL (commit `13e0340`) built with the flow of commit `1deba7c`. The top's scan shift is the fourth pass's (flow of commits `c3895cb` and `e87637b`), since it was not run again. Every routed figure rests on the RAMs' typical-only Liberty views, and every figure of the top on the bank's Liberty views, since sign-off times the top with them and not flat.

| target | required | measured | run |
|---|---|---|---|
| sustained rate, uniform-hash workload | at least 1.5 switches per cycle | 1.688 at 20 scoreboard entries | bench `test=workload` |
| uncontended switch latency | at most 13 cycles | 13 | bench `test=latency` |
| setup at SS, 1.111 ns, bank | no negative slack | +32.5 ps, routed and extracted | `signoff run signoff/tss_bank.toml` |
| hold at FF, bank | no negative slack | +8.0 ps, routed and extracted | same |
| setup at SS, 1.111 ns, top | no negative slack | -61.7 ps on 34 endpoints in func, routed and extracted, after the ECO's 755 swaps to LVT (-103.5 ps on 231 endpoints before them); shift meets. The fourth pass met by 2.6 ps | `signoff run signoff/tss_top.toml` on the final top |
| hold, top | no negative slack | +4.9 ps at FF, func and shift | same |
| top global route | no overflow | 0, after 19 extra iterations | `make top-grt`, `runs/route_top.rst` |
| top detailed route and layout checks | no violation | 0 router violations after 8 iterations (35,867 after the first), 2 h 32 min on 11 threads; 0 antenna violations; sign-off's DRC deck, LVS trace, routing and placement checks pass | `make top-final`, `signoff run signoff/tss_top.toml` |
| top skew and insertion delay | within 100 ps across both levels; at most 595 ps | 127.7 ps of skew, a miss, and the latest sink at 533.3 ps (SS, late, derated); top flops 405.6 to 492.0 ps, bank flops 441.7 to 533.3 ps, the bank clock ports 298.7 to 359.9 ps | `make check-clock-table` on the final top |
| flat timing, both levels | no negative slack | SS setup -61.7 ps on 35 endpoints, at sign-off's own worst path; SS hold +22.4 ps, FF hold +4.9 ps | `make check-flat-timing` on the final top |
| top slews | Liberty's and the specification's limits | 2 pins over 320 ps at SS (`place26003/A` at 387.2 ps, `clone31433/A` at 345.4 ps); 6 clock pins over the 60 ps clock slew limit at TT (134.9 ps at worst); no bank input over its 80 ps view limit | `signoff run signoff/tss_top.toml` |
| hold-buffer area and SLVT share, top | under 10% of cell area; at most 25% of cells | 1.8% (3,547 hold buffers), 0 of 96,549 cells SLVT; 61.2% utilization | `make check-design-targets LEVEL=tss_top` on the final top |
| top IR drop | at most 2% | not read by sign-off (see Open); `make check-power-drop` reads 1.46% on VDD and 1.23% on VSS at TT, from the bumps, with the workload's activity and 75.96 mW | `make check-power-drop` on the final top |
| top scan shift | every chain shifts | 8 chains of 14,538 flops in all, each at its netlist length and inversion (fourth pass; not run on the fifth) | `make check-scan-shift LEVEL=tss_top` |
| top function on gates | the bench passes on the synthesized and final netlists | sign-off's gate simulation fails from a fault of its own (see Open); the replay of the RTL bench's ports on the synthesized netlist in Icarus equals the RTL at every output sample of four runs (frozen RTL, rerun at commit `1deba7c`) | `make check-gate-replay` |
| top clock arrival at SS | balanced to the banks' mean | top flops 424.8 ps, bank flops near 424.7 ps, RAM clock pins 428.7 to 438.1 ps (the flow's estimates after the fourth pass's tree; not read on the fifth) | `runs/route_top.rst` |
| channels between banks | at most 12 um | 10.03 um above and below | `make check-design-targets LEVEL=tss_top` |
| bank clock insertion | at most 250 ps | 162 ps mean arrival at SS (sign-off's clock latency); 190 ps latest pin | `signoff run signoff/tss_bank.toml`, `runs/route_bank.rst` |
| bank clock skew | within the 100 ps across both levels | 25.2 ps inside the bank | `signoff run signoff/tss_bank.toml` |
| bank utilization and aspect | 52%, 1.6 to 1 | 54.0%, 1.61 to 1 | `make check-design-targets LEVEL=tss_bank` on the routed bank |
| bank IR drop | at most 1% | 0.52% static | `signoff run signoff/tss_bank.toml` |
| hold-buffer area, bank | under 10% of cell area | 4.6% (288 buffers) | `make check-design-targets LEVEL=tss_bank` |
| SLVT share, bank | at most 25% of cells | 0% (LVT and RVT only) | same |
| bank scan shift and reset | every chain shifts, no control output unknown after reset | 1 chain of 302 flops shifted at its length and inversion; 4 control outputs known | `make check-scan-shift`, `make check-reset-x`, `LEVEL=tss_bank` |
| top reset | no control output unknown after reset | every control output known, on the synthesized netlist of the frozen RTL (rerun at commit `1deba7c`) | `make check-reset-x LEVEL=tss_top` |
| top aspect | about 2 to 1 | 1.30 to 1 (a known miss, see the design review, R13) | `runs/place_top.rst` |
| line and branch coverage | at least 90% each | top 99.77% and 98.89%, bank 100% and 97.30% | `signoff run ... --only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 and 17, bank 29 and 20 | `signoff run ... --only mutants` |
| cells, top | 32,000 planned, 48,000 allowed after synthesis | 78,015 counted by sign-off without buffers and ties (86,883 synthesized, frozen RTL) | `signoff run signoff/tss_top.toml` |
| cells, bank | 36,000 planned | 3,062 synthesized, 3,741 placed after routing | `runs/route_bank.rst` |

## Closed and open

Closed:
- the specification, the interface document and the design review table (`doc/`);
- the two Murphi models of the flow protocol, which pass with the rules that they found missing (`make model`, outside CI);
- the RTL of every unit, and the self-checking testbench with its reference model: all twelve runs of each level pass, coverage and mutants of both levels reach their bars, and CI runs all three; RTL freeze at commit `13e0340`;
- the bank's back end and its whole sign-off run (SIGNOFF PASS), rebuilt from the committed files on two new machines with the same figures, and its own checks (design targets, scan shift, reset);
- the top's clock tree as designed: the trunk from `clk` up the lower channel to the spine centre, the bank ports on a branch of their own balanced to the banks' mean arrival, and the RAM clock pins joined after the tree, within 100 ps of skew in the fourth pass (the fifth pass's bank ports arrive 61 ps apart, see Open; `runs/route_top.rst`);
- the top's back end from synthesis to GDS, rebuilt from the committed files (`make top-final`): global route with no overflow, detailed route with no router or antenna violation, an ECO by threshold swaps for timing and slews (no cell added or moved, no wire changed), final stage and GDS;
- the top's power grid: dense M8 and M9 straps, and RAM straps on M6 and M7 up to M8, so that `make check-power-drop` reads 1.46% on VDD and 1.23% on VSS on the fifth pass's final top, within the top's 2% share, and 1.67% and 1.44% with each bump feeding only the strap under it (`tests/cases/power_drop_one_strap.toml`); the check fails on one bump a rail (`make check-power-drop-case`, 48.7% on VDD);
- on the fifth pass's final top, sign-off's hold in both modes and setup in shift, and its DRC deck, LVS trace, routing, placement, grid, macros, parasitics, corners, structure, crossings, equivalence and constraint checks;
- on the fourth pass's final top, sign-off's setup, hold and clock checks in both modes and its proof of the final netlist against the RTL, and the own clock table (81.4 ps of skew, 466.4 ps latest sink) and scan shift (all eight chains, 14,538 flops);
- the function of the top's synthesized netlist against the RTL on four bench runs, by `make check-gate-replay` (Icarus), which stands in for sign-off's gate simulation;
- CI: lock, design, bench, coverage and mutants of both levels, the bank through global placement, the top synthesized on that bank's views, the early checks of both levels and the floorplan check on a bad input.

Open (listed in `signoff/pending` where `signoff` judges them, or under a key without a colon where it does not):
- the top's size, 78,015 cells by sign-off's count (buffers and ties aside) against 48,000 allowed, about 2.4 times the specification's planned 32,000, from the scoreboard's matrices, the per-core state and the register stages that shortened its paths. Meeting it needs an architectural change, such as moving logic into the banks, which hold about 3,000 cells of the planned 18,000 each (`runs/trial_synthesis.rst`);
- setup at SS on the fifth pass's final top: -61.7 ps on 34 endpoints, all flops of the scoreboard's `wait_full` matrix fed by the request registers' `queue_valid`, whose nets are broadcast along the spine. The fourth pass met setup by 2.6 ps with the same RTL. Why this cone lost about 80 ps was not traced. The candidates are the new RAM straps on M6 and M7, the buffers that the bank inputs' slew limit added and the wider slew margin, each to be judged at global route (`runs/route_top.rst`);
- clock slews and skew on the fifth pass's final top: 6 clock pins over 60 ps at TT (a gated leaf of 13 flops over 52 um, 134.9 ps), and 127.7 ps of skew across both levels from bank clock ports 61 ps apart, both new in this pass and not traced;
- two pins over the 320 ps slew limit at SS, `place26003/A` at 387.2 ps and `clone31433/A` at 345.4 ps, on the spine's broadcast nets; more drive there needs buffers, and so a new detailed route;
- sign-off's power and drop checks on the top (rows starting with 'tool:'): their activity run simulates the final netlist with the workload and fails with the gate simulation's symptom, so sign-off reads no power or drop for the top, and the project's stand-in above takes their place;
- sign-off's gate simulation of the top (a row starting with 'tool:'): with the RTL bench's stimulus, a combinational net of its simulated netlist (an OR4 of four request bits) kept its old value while its inputs changed, so core 1 was never granted; the same netlist passes in Icarus (`make check-gate-replay`, four of the twelve bench runs, ports only). The replay is the project's own check, not sign-off;
- flat timing across both levels on the fifth pass's final top: SS setup -61.7 ps on 35 endpoints, at the same worst path as sign-off's. The bank input path that the bank's Liberty view hid in the fourth pass (-55.7 ps) is no longer the worst, since the views now limit each bank input's slew to 80 ps;
- seven nets of the fifth pass's routed top share an instance's name and are renamed in the ECO stage (88 in the fourth pass; the joined clock buffers' nets now take the suffix `_net` at their source);
- five mutants survive the last run. Two are equivalent by reasoning and by an assertion run on a copy of the RTL (top 102, whose clause fires only when the core's type is already untagged; bank 20, whose inverted bit is both stored and compared). Three change only an order that the specification leaves free, which no test can then tell apart: the completion order of two port-1 entries finishing together (top 17), the order of woken cores within a port (top 105), and the cycle in which a CONTROL write re-arms flow-entry injection across the ring crossing (top 93). Fixing those orders in the specification would give them a test.

## Building

The project needs the `signoff` command installed on this machine (it is the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`). Nothing else is fetched.

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench, coverage and mutants of both levels beside the bank through global placement with its checks, the top synthesized on views of that placed bank, the early constraint checks of both levels, and the floorplan check on a bad input |
| `make bench`, `make coverage` | the bench, or its coverage, on the RTL of both levels |
| `make model` | the Murphi models of the flow protocol, not in CI (80 s and 326 s at commit 86e45b5 on a loaded machine, the second over its five-minute aim) |
| `make bank-final`, `make bank-abstract` | the bank to GDS, and its views from the routed bank, one corner a session |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | the top through each stage on the bank's views (`top-eco`: timing and slews on extracted parasitics, threshold-flavour swaps where they miss, and fill); a stage runs again only when the content of its inputs or settings changes, and so does the bank's flow |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks |
| `make check-flat-timing`, `make check-clock-table`, `make check-scan-shift`, `make check-reset-x`, `make check-design-targets` (the last three with `LEVEL=`), `make check-gate-replay` and `make check-power-drop` (the top only) | the project's own checks, each with a `-case` target that must fail on a bad input |

`build/` holds every build product and is never committed. A rehearsal of `.ci/run` in a fresh clone with an empty home folder and a bare environment passed at commit `e27a789` in 8 minutes 20 seconds, beside the fifth pass's tree step, and at commit `068880d` in 7 minutes 58 seconds on the faster machine of the fourth pass's rebuild, and at commit `0a92238` in 16 minutes 33 seconds, and before that at commit `434cf49` in 17 minutes 28 seconds on an otherwise idle machine (17 minutes 55 seconds at commit `e937e27`, beside the top's whole sign-off run).
