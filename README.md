# duffel-TSS

duffel-TSS is the tag-switch scheduler of a 48-core DPU. Cores hold packet work under 32-bit flow tags that are ordered, atomic or untagged, and ask the scheduler to switch their work to another flow, to take new work or to release it. The scheduler grants each request once the flow rules allow it: one core at a time in an atomic flow, and departures in arrival order from an ordered flow. It is built in ASAP7 at 900 MHz as one top level, `tss_top`, with four placed copies of one hardened flow-bank partition, `tss_bank`, and 21 SRAM macros.

![tss_top placed](runs/pictures/tss_top_place_spread.png)

The top as placed at commit `d165292` (cells and macros, from `3_place.odb`, drawn by `flow/picture.tcl`): the four banks, the RAMs beside and between them, and the top's logic spread over the spine.

The design is not signed off. The bank was rebuilt from the committed files on a new machine, from synthesis to GDS and views, and its whole sign-off run ends SIGNOFF PASS with the same figures as before. The top was built again from synthesis with the RTL of commit `d165292` and the flow of commits `81c39d1` to `4668bff`: it is placed, has its own clock tree and routes globally with no overflow. Its detailed route was stopped in its second iteration (43,304 violations after the first, 75 minutes on 11 threads), so it has no routed database, GDS or sign-off run. By the pace of its first iterations in this pass and the last (75, 45 and 78 minutes), the top's whole detailed route takes more than three hours, and the router cannot resume a stopped route (`runs/route_top.rst`): the top can be routed only in one uninterrupted run of that length, best started from a kept global-route database. Its cell count is above the specification's limit.

The frozen RTL (commit `13e0340`) was then started through the same flow: after repair at its tree, setup reads -18.2 ps on one endpoint (a scoreboard clock gate's enable) instead of -46.4 ps, and it routes globally with no overflow. After repair at global route, setup is met on the flow's global-route parasitics (+0.007 ps, no endpoint failing); hold is repaired there to the 5 ps margin at every endpoint, with 8,789 hold buffers in all (4.4% of the cell area). Its detailed route was then started from that kept database and ran alone on 13 threads: 43,096 violations after its first iteration, 8,782 after the second and 6,912 after the third, each of these taking more than an hour, and none after its twelfth, 5 hours 7 minutes in all, with no antenna violation. On its extracted parasitics the flow then reads setup -72.8 ps on 666 endpoints and hold -17.8 ps on 26, both corners. The ECO stage's repair stopped on the top, since a database read from disk holds no global routes; the stage is mended but has not been run again, so the top has no final database, GDS or sign-off run yet (`runs/route_top.rst`).

RTL freeze is declared at commit `13e0340`. From it on, every RTL change names the report, review finding or failing test that calls for it. The frozen RTL differs from that of the second pass in one change, made for that pass's worst setup path (the spare-descriptor count of the work-add port, `runs/route_top.rst`).

## Targets and results

Bench, coverage and mutant figures come from the RTL of commits `d165292` and `98d5c29` (the same figures at both). The bank's routed figures come from its whole sign-off run on the bank rebuilt at commit `d165292` (its RTL unchanged since commit `86e45b5`; `runs/route_bank.rst`). The top's figures come from the flow of commits `81c39d1` to `4668bff` on the RTL of commit `d165292` (`runs/route_top.rst`), and are the flow's own estimates, not sign-off's. The top's routed figures (detailed route, extracted timing, clock table, flat timing) and its scan shift come from the frozen RTL (commit `13e0340`) with the flow of commit `010fdd4`, read with the net renaming of the ECO stage of commit `f35313d`. Every routed figure rests on the RAMs' typical-only Liberty views, and every figure of the top on the bank's Liberty views.

| target | required | measured | run |
|---|---|---|---|
| sustained rate, uniform-hash workload | at least 1.5 switches per cycle | 1.688 at 20 scoreboard entries | bench `test=workload` |
| uncontended switch latency | at most 13 cycles | 13 | bench `test=latency` |
| setup at SS, 1.111 ns, bank | no negative slack | +32.5 ps, routed and extracted | `signoff run signoff/tss_bank.toml` |
| hold at FF, bank | no negative slack | +8.0 ps, routed and extracted | same |
| setup at SS, 1.111 ns, top, second pass (RTL `d165292`) | no negative slack | -89.0 ps after repair at global route, 5 endpoints and -253.6 ps in total; the worst runs from `add_valid` to `u_add_in.spare[7]` (propagated clocks on global-route parasitics) | `runs/route_top.rst` |
| setup at SS, 1.111 ns, top, frozen RTL | no negative slack | -72.8 ps on 666 endpoints, routed and extracted, before the ECO (the flow's timer, both corners); +0.007 ps after repair at global route on that stage's parasitics | `runs/route_top.rst`, third pass and ECO |
| hold, top | no negative slack | frozen RTL, routed and extracted, before the ECO: -17.8 ps on 26 endpoints, the worst on scan inputs; every endpoint had been repaired to 5 ps at global route | same |
| top clock arrival at SS | balanced to the banks' mean | frozen RTL: top flops 434.9 ps mean, bank flops about 441.4 ps, RAM clock pins 429.5 to 451.1 ps; second pass: 424.8, about 424.4, and 431.7 to 438.1 ps (the flow's estimates after the tree) | `runs/route_top.rst` |
| top global route | no overflow | 0, after 10 extra iterations (frozen RTL) and 9 (second pass) | same |
| hold-buffer area and SLVT share, top | under 10% of cell area; at most 25% of cells | frozen RTL: 4.4% (8,789 buffers), 0 of 100,453 cells SLVT; second pass: 3.9% (7,788), 0 of 98,829 | `make check-design-targets LEVEL=tss_top` on each pass's global-route database |
| channels between banks | at most 12 um | 10.03 um above and below | same, second pass |
| top skew and insertion delay | within 100 ps across both levels; at most 595 ps | frozen RTL, routed and extracted, before the ECO: 91.5 ps of skew and the latest sink at 485.0 ps (SS, late, derated), top flops 393.5 to 463.4 ps, bank flops 449.9 to 485.0 ps; on the tree's database, with the platform's wire model, 132.3 ps | `make check-clock-table` with the routed netlist and the ECO stage's extraction |
| flat timing, both levels | no negative slack | frozen RTL, routed and extracted, before the ECO: SS setup -78.2 ps on 725 endpoints, SS hold -1.3 ps, FF hold -21.6 ps on 18 | `make check-flat-timing`, same views |
| top detailed route | no violation | 0 after 12 iterations (43,096 after the first), 5 h 7 min on 13 threads; 0 antenna violations (frozen RTL; no DRC deck run yet) | `make top-route`, `runs/route_top.rst` |
| top IR drop | at most 2% | not measured: the top has no final database and extraction yet (the design-targets check reads it as not run) | |
| top scan shift | every chain shifts | 8 chains of 14,538 flops in all, each at its netlist length and inversion, on a copy of the frozen RTL's global-route database with its nets renamed as the ECO stage renames them | `make check-scan-shift LEVEL=tss_top` |
| bank clock insertion | at most 250 ps | 162 ps mean arrival at SS (sign-off's clock latency); 190 ps latest pin | `signoff run signoff/tss_bank.toml`, `runs/route_bank.rst` |
| bank clock skew | within the 100 ps across both levels | 25.2 ps inside the bank | `signoff run signoff/tss_bank.toml` |
| bank utilization and aspect | 52%, 1.6 to 1 | 54.0%, 1.61 to 1 | `make check-design-targets LEVEL=tss_bank` on the routed bank |
| bank IR drop | at most 1% | 0.52% static | `signoff run signoff/tss_bank.toml` |
| hold-buffer area, bank | under 10% of cell area | 4.6% (288 buffers) | `make check-design-targets LEVEL=tss_bank` |
| SLVT share, bank | at most 25% of cells | 0% (LVT and RVT only) | same |
| bank scan shift and reset | every chain shifts, no control output unknown after reset | 1 chain of 302 flops shifted at its length and inversion; 4 control outputs known | `make check-scan-shift`, `make check-reset-x`, `LEVEL=tss_bank` |
| top reset | no control output unknown after reset | every control output known, on the synthesized netlist of commit `d165292` | `make check-reset-x LEVEL=tss_top` |
| top aspect | about 2 to 1 | 1.30 to 1 (a known miss, see the design review, R13) | `runs/place_top.rst` |
| line and branch coverage | at least 90% each | top 99.77% and 98.89%, bank 100% and 97.30% | `signoff run ... --only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 and 17, bank 29 and 20 | `signoff run ... --only mutants` |
| cells, top | 32,000 planned, 48,000 allowed after synthesis | 86,892 synthesized (frozen RTL), 86,276 (second pass) | `runs/route_top.rst` |
| cells, bank | 36,000 planned | 3,062 synthesized, 3,741 placed after routing | `runs/route_bank.rst` |

## Closed and open

Closed:
- the specification, the interface document and the design review table (`doc/`);
- the two Murphi models of the flow protocol, which pass with the rules that they found missing (`make model`, outside CI);
- the RTL of every unit, and the self-checking testbench with its reference model: all twelve runs of each level pass, coverage and mutants of both levels reach their bars, and CI runs all three; RTL freeze at commit `13e0340`;
- the bank's back end and its whole sign-off run (SIGNOFF PASS, 28 checks), rebuilt from the committed files on a new machine with the same figures, and its own checks (design targets, scan shift, reset);
- the top's clock tree as designed: the trunk from `clk` up the lower channel to the spine centre, the bank ports on a branch of their own balanced to the banks' mean arrival, and the RAM clock pins joined after the tree (`runs/route_top.rst`);
- the top's global route with no overflow, on a placement spread over the whole spine;
- the reserved-bit path of the request ports, the last setup miss of the previous pass, which no longer appears;
- a scripted ECO stage (`make top-eco`), tried on a copy of the routed bank; its first run on the top stopped (see Open). It renames the 2,583 nets that share a hold buffer's name, which kept the top's netlist from compiling in Icarus and its extraction from being read whole;
- the top's detailed route of the frozen RTL: no router violation after 12 iterations and no antenna violation (`runs/route_top.rst`);
- the top's scan chains: all eight shift end to end on the frozen RTL's global-route database (a copy with the nets renamed), 27 minutes in Icarus;
- CI: lock, design, bench, coverage and mutants of both levels, the bank through global placement, the top synthesized on that bank's views, the early checks of both levels and the floorplan check on a bad input.

Open (listed in `signoff/pending` where `signoff` judges them):
- the top's ECO, GDS and whole sign-off run, and with them flat timing across both levels, the clock table, the top's scan shift on its final netlist and IR drop (`make signoff` runs them all). The ECO stage stopped on the routed top and is mended, not yet run again. The detailed route of the frozen RTL ended with no violation, but took 5 hours 7 minutes on 13 threads and 42.5 GB at its peak, its first three iterations more than an hour each, and the router cannot resume a stopped route. The top's size is the cause, and fewer cells the cure;
- the shared net names are mended in the ECO stage, not at their source: the tree's hold repair (`flow/tss_top/repair.tcl`) still names buffers and nets from one stem, since changing it would rebuild the top from its tree and discard the 5-hour route. The pre-ECO routed readings (timing, clock table, flat timing) and the scan shift on the renamed copy used one-off scripts outside the repository to write the renamed views;
- the top's clock table and flat timing on its final database. On the routed top before the ECO, the clock table passes (91.5 ps of skew, 485.0 ps of insertion), but the top's flops arrive some 40 ps before the bank flops, and flat timing misses setup by 78.2 ps on 725 endpoints and FF hold by 21.6 ps, mostly on paths between the top and the banks;
- the top's setup on routed and extracted data: the second pass read -89.0 ps after repair at global route, from `add_valid` through the spare-descriptor count of the work-add port to `u_add_in.spare[7]` (synthesis had folded the transfer select into the count's adder). The frozen RTL takes the transfer off the count one edge later, from a register, and meets setup at global route (+0.007 ps), but routed and extracted, before the ECO, the flow reads -72.8 ps on 666 endpoints, the worst from a bank output (`u_bank3/out_id[0]`) into the scoreboard;
- the top's size, about 2.7 times the specification's planned 32,000 cells, from the scoreboard's matrices, the per-core state and the register stages that shortened its paths;
- the top's hold buffers: for the frozen RTL 5,830 at the tree (its 6% bound), 2,369 more in chains at 704 endpoints, and 590 after global route, 4.4% of the cell area, within the 10% target but many;
- five mutants survive the last run. Two are equivalent by reasoning and by an assertion run on a copy of the RTL (top 102, whose clause fires only when the core's type is already untagged; bank 20, whose inverted bit is both stored and compared). Three change only an order that the specification leaves free, which no test can then tell apart: the completion order of two port-1 entries finishing together (top 17), the order of woken cores within a port (top 105), and the cycle in which a CONTROL write re-arms flow-entry injection across the ring crossing (top 93). Fixing those orders in the specification would give them a test.

## Building

The project needs the `signoff` command installed on this machine (it is the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`). Nothing else is fetched.

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench, coverage and mutants of both levels beside the bank through global placement with its checks, the top synthesized on views of that placed bank, the early constraint checks of both levels, and the floorplan check on a bad input |
| `make bench`, `make coverage` | the bench, or its coverage, on the RTL of both levels |
| `make model` | the Murphi models of the flow protocol, not in CI (80 s and 326 s at commit 86e45b5 on a loaded machine, the second over its five-minute aim) |
| `make bank-final`, `make bank-abstract` | the bank to GDS, and its views from the routed bank, one corner a session |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | the top through each stage on the bank's views (`top-eco`: timing on extracted parasitics, repair where it misses, incremental routing and fill); a stage runs again only when the content of its inputs or settings changes, and so does the bank's flow |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks |
| `make check-flat-timing`, `make check-clock-table`, `make check-scan-shift`, `make check-reset-x`, `make check-design-targets` (the last three with `LEVEL=`) | the project's own checks, each with a `-case` target that must fail on a bad input |

`build/` holds every build product and is never committed. A rehearsal of `.ci/run` in a fresh clone with an empty home folder and a bare environment passed at commit `019809e` in 15 minutes 49 seconds on an otherwise idle machine (19 minutes 45 seconds at commit `13e0340`, beside the top's detailed route).
