# duffel-TSS

duffel-TSS is the tag-switch scheduler of a 48-core DPU. Cores hold packet work under 32-bit flow tags that are ordered, atomic or untagged, and ask the scheduler to switch their work to another flow, to take new work or to release it. The scheduler grants each request once the flow rules allow it: one core at a time in an atomic flow, and departures in arrival order from an ordered flow. It is built in ASAP7 at 900 MHz as one top level, `tss_top`, with four placed copies of one hardened flow-bank partition, `tss_bank`, and 21 SRAM macros.

![tss_top placed](runs/pictures/tss_top_place.png)

The design is not signed off. The bank is routed to GDS, and its whole sign-off run ends SIGNOFF PASS (commit `e45b3ba`). The top is placed at full size from the current RTL and meets setup at placement within 2.8 ps after one repair pass. Its clock tree, routing and whole sign-off run are not done on this RTL, and its cell count is above the specification's limit.

## Targets and results

Bench and coverage figures come from the RTL of commit `86e45b5`, the top's placement from the same commit (`runs/place_top_merged.rst`), and the bank's routed figures from its sign-off run at commit `e45b3ba`, whose bank RTL is the same (`runs/route_bank.rst`). Every routed figure of the bank rests on the RAMs' typical-only Liberty views.

| target | required | measured | run |
|---|---|---|---|
| sustained rate, uniform-hash workload | at least 1.5 switches per cycle | 1.688 at 20 scoreboard entries | bench `test=workload` |
| uncontended switch latency | at most 13 cycles | 13 | bench `test=latency` |
| setup at SS, 1.111 ns, bank | no negative slack | +32.5 ps, routed and extracted | `signoff run signoff/tss_bank.toml` |
| hold at FF, bank | no negative slack | +8.0 ps, routed and extracted | same |
| setup at SS, 1.111 ns, top | no negative slack | -99.4 ps as placed, -2.8 ps after a repair pass at placement, ideal clocks | `runs/place_top_merged.rst` |
| hold at FF, top | no negative slack | -0.1 ps after the placement repair pass, ideal clocks | same |
| bank clock insertion | at most 250 ps | 190 ps latest pin, 162 ps mean at SS | `runs/route_bank.rst` |
| bank clock skew | within the 100 ps across both levels | 25.2 ps inside the bank | same |
| bank utilization and aspect | 52%, 1.6 to 1 | 54.0%, 1.61 to 1 | `make check-design-targets LEVEL=tss_bank` on the routed bank |
| bank IR drop | at most 1% | 0.52% static | `signoff run signoff/tss_bank.toml` |
| hold-buffer area, bank | under 10% of cell area | 4.0% | `make check-design-targets LEVEL=tss_bank` |
| SLVT share | at most 25% of cells | 0% in the bank (LVT and RVT only) | same |
| channels between banks | at most 12 um | 10.03 um | `make check-design-targets` on the placed top of commit 185fba7 |
| top aspect | about 2 to 1 | 1.30 to 1 (a known miss, see the design review, R13) | `runs/place_top.rst` |
| line and branch coverage | at least 90% each | top 99.77% and 98.90%, bank 100% and 97.30% | `signoff run ... --only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 and 16, bank 29 and 20 | `signoff run ... --only mutants` |
| cells, top | 32,000 planned, 48,000 allowed after synthesis | 86,541 (about 77,900 without buffers and ties) | `runs/place_top_merged.rst` |
| cells, bank | 36,000 planned | 3,741 placed cells after routing | `runs/route_bank.rst` |
| top skew, insertion delay and IR drop | as in the specification | not measured: the top has no routed database from the current RTL | |

## Closed and open

Closed:
- the specification, the interface document and the design review table (`doc/`);
- the two Murphi models of the flow protocol, which pass with the rules that they found missing (`make model`, outside CI);
- the RTL of every unit, and the self-checking testbench with its reference model: all twelve runs pass on the RTL of both levels, coverage and mutants of both levels reach their bars, and CI runs all three;
- the top's logic depth: placed with scan flops, the top meets setup at SS within 2.8 ps after one repair pass at placement (it missed by 492 ps before the path changes of this round);
- the bank's back end: clock tree with the RAM clock pins joined after it, routing, fill, GDS, its timing views written from the routed bank one corner a session, and its whole sign-off run, whose figures start the record in `runs/signoff.csv`.

Open (listed in `signoff/pending` where `signoff` judges them):
- the top's clock tree, routing, GDS and whole sign-off run on the current RTL, and with them flat timing across both levels and the clock table;
- `make signoff`, which is to rebuild both levels from a clean checkout and run every sign-off check;
- the top's size, about 2.7 times the specification's planned 32,000 cells, from the scoreboard's matrices, the per-core state and the register stages that shortened its paths;
- RTL freeze, which waits for the top's routed timing;
- surviving mutants of the last run (top 3, 17, 24, 93, 102 and more in `mutants.csv`) have no dedicated test yet, although both bars are met.

## Building

The project needs the `signoff` command installed on this machine (it is the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`). Nothing else is fetched.

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench, coverage and mutants of both levels, the bank through global placement with its checks, the early constraint checks of both levels and the floorplan check on a bad input |
| `make bench`, `make coverage` | the bench, or its coverage, on the RTL of both levels |
| `make model` | the Murphi models of the flow protocol, not in CI (80 s and 326 s at commit 86e45b5 on a loaded machine, the second over its five-minute aim) |
| `make bank-final`, `make bank-abstract` | the bank to GDS (about 18 minutes on eight threads), and its views from the routed bank, one corner a session |
| `make top-place` | the top through placement on the bank's views |
| `make check-scan-shift`, `make check-reset-x`, `make check-design-targets` (each with `LEVEL=`) | the project's own checks |

`build/` holds every build product and is never committed. The top's synthesis in CI takes the bank's views, so CI also routes the bank. A rehearsal of `.ci/run` in a fresh clone with an empty home folder took 42 minutes at commit 4ae5c7e, beside other runs on the same machine, against an aim of 20. Its flow step failed there on the bank's scan enable pins, which the next commit constrains again, and `make ci-flow` then passed alone.
