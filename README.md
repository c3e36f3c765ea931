# duffel-TSS

duffel-TSS is the tag-switch scheduler of a 48-core DPU. Cores hold packet work under 32-bit flow tags that are ordered, atomic or untagged, and ask the scheduler to switch their work to another flow, to take new work or to release it. The scheduler grants each request once the flow rules allow it: one core at a time in an atomic flow, and departures in arrival order from an ordered flow. It is built in ASAP7 at 900 MHz as one top level, `tss_top`, with four placed copies of one hardened flow-bank partition, `tss_bank`, and 21 SRAM macros.

![tss_top placed](runs/pictures/tss_top_place.png)

The design is not signed off. The bank is routed to GDS, and its whole sign-off run ends SIGNOFF PASS. The top is placed, has its own clock tree and routes globally with no overflow from the RTL of commit `86e45b5` with the flow of commit `99f53d4`. Its detailed route had not converged when it was stopped at landing, in its third pass, so the top has no routed database, GDS or sign-off run yet, and its cell count is above the specification's limit.

## Targets and results

Bench and coverage figures come from the RTL of commit `94ed24c`, whose design RTL is that of commit `86e45b5`. The bank's routed figures come from its whole sign-off run on the bank built at commit `e45b3ba` (same bank RTL), run again at commit `7125122` with the same verdict (`runs/route_bank.rst`). The top's figures come from the flow of commit `99f53d4` on the RTL of commit `86e45b5` (`runs/route_top.rst`), and are the flow's own estimates, not sign-off's. Every routed figure rests on the RAMs' typical-only Liberty views, and every figure of the top on the bank's Liberty views.

| target | required | measured | run |
|---|---|---|---|
| sustained rate, uniform-hash workload | at least 1.5 switches per cycle | 1.688 at 20 scoreboard entries | bench `test=workload` |
| uncontended switch latency | at most 13 cycles | 13 | bench `test=latency` |
| setup at SS, 1.111 ns, bank | no negative slack | +32.5 ps, routed and extracted | `signoff run signoff/tss_bank.toml` |
| hold at FF, bank | no negative slack | +8.0 ps, routed and extracted | same |
| setup at SS, 1.111 ns, top | no negative slack | -16.5 ps after repair at global route, one endpoint (the reserved bits of `req2_data` to `g_port[2].u_req_in.port_reserved`), propagated clocks on global-route parasitics | `runs/route_top.rst` |
| hold, top | no negative slack | every endpoint repaired to 5 ps at global route, at SS and FF | same |
| top clock arrival at SS | balanced to the banks' mean | top flops 420.7 ps mean, bank flops about 424.5 ps, RAM clock pins 424.8 to 435.5 ps (the flow's estimate after the tree) | same |
| top global route | no overflow | 0 | same |
| top skew, insertion delay, IR drop, hold-buffer area, SLVT share | as in the specification | not measured: the top has no routed database | |
| channels between banks | at most 12 um | 10.03 um | `make check-design-targets` on the placed top of commit 185fba7 |
| bank clock insertion | at most 250 ps | 190 ps latest pin, 162 ps mean at SS | `runs/route_bank.rst` |
| bank clock skew | within the 100 ps across both levels | 25.2 ps inside the bank | same |
| bank utilization and aspect | 52%, 1.6 to 1 | 54.0%, 1.61 to 1 | `make check-design-targets LEVEL=tss_bank` on the routed bank |
| bank IR drop | at most 1% | 0.52% static | `signoff run signoff/tss_bank.toml` |
| hold-buffer area, bank | under 10% of cell area | 4.0% | `make check-design-targets LEVEL=tss_bank` |
| SLVT share, bank | at most 25% of cells | 0% (LVT and RVT only) | same |
| top aspect | about 2 to 1 | 1.30 to 1 (a known miss, see the design review, R13) | `runs/place_top.rst` |
| line and branch coverage | at least 90% each | top 99.77% and 98.90%, bank 100% and 97.30% | `signoff run ... --only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 and 17, bank 29 and 20 | `signoff run ... --only mutants` at commit 94ed24c |
| cells, top | 32,000 planned, 48,000 allowed after synthesis | 86,541 synthesized (about 77,900 without buffers and ties) | `runs/place_top_merged.rst` |
| cells, bank | 36,000 planned | 3,062 synthesized, 3,741 placed after routing | `runs/route_bank.rst` |

## Closed and open

Closed:
- the specification, the interface document and the design review table (`doc/`);
- the two Murphi models of the flow protocol, which pass with the rules that they found missing (`make model`, outside CI);
- the RTL of every unit, and the self-checking testbench with its reference model: all twelve runs of each level pass, coverage and mutants of both levels reach their bars, and CI runs all three;
- the bank's back end and its whole sign-off run (SIGNOFF PASS, 28 checks);
- the top's clock tree as designed: the trunk from `clk` up the lower channel to the spine centre, the bank ports on a branch of their own balanced to the banks' mean arrival, and the RAM clock pins joined after the tree (`runs/route_top.rst`);
- the top's global route, which overflowed at the north edge until the port nets were kept from repair and the banks' M6 obstruction was taken out of the abstract that the flow reads and put back as routing blockages of the top (OpenROAD's global router gives M7 no capacity above a block's M6 obstruction);
- the placed top's constraints and taps: `signoff run signoff/tss_top.toml --early` on the placed top of this flow passes lock, placement (taps), constrained, exceptions and sdc;
- CI: it failed at the last landing, since the top's synthesis named a bank view with no rule to make it; it now synthesizes the top on views of the bank that it places, and runs the function and flow groups side by side.

Open (listed in `signoff/pending` where `signoff` judges them):
- the top's detailed route (50,516 violations after its first pass, mostly M2 end-of-line keep-out and spacing in the spine, and 11,540 after its second; stopped at landing and to be run again from the saved global-route database), GDS and whole sign-off run, and with them flat timing across both levels, the clock table and the top's design targets (`make signoff` runs them all once the route is done);
- one setup path of the top, -16.5 ps at global route, from the reserved bits of request port 2 to the port's reservation flop: the port net is kept from repair, so repair cannot buffer it, and the path needs an ECO or a change in its logic;
- the top's size, about 2.7 times the specification's planned 32,000 cells, from the scoreboard's matrices, the per-core state and the register stages that shortened its paths;
- RTL freeze, which waits for the top's routed sign-off;
- five mutants survive the last run. Two are equivalent by reasoning and by an assertion run on a copy of the RTL (top 102, whose clause fires only when the core's type is already untagged; bank 20, whose inverted bit is both stored and compared). Three change only an order that the specification leaves free, which no test can then tell apart: the completion order of two port-1 entries finishing together (top 17), the order of woken cores within a port (top 105), and the cycle in which a CONTROL write re-arms flow-entry injection across the ring crossing (top 93). Fixing those orders in the specification would give them a test;
- the descriptor and switch-path changes kept on side branches after the last merge are not in this RTL.

## Building

The project needs the `signoff` command installed on this machine (it is the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`). Nothing else is fetched.

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench, coverage and mutants of both levels beside the bank through global placement with its checks, the top synthesized on views of that placed bank, the early constraint checks of both levels, and the floorplan check on a bad input |
| `make bench`, `make coverage` | the bench, or its coverage, on the RTL of both levels |
| `make model` | the Murphi models of the flow protocol, not in CI (80 s and 326 s at commit 86e45b5 on a loaded machine, the second over its five-minute aim) |
| `make bank-final`, `make bank-abstract` | the bank to GDS, and its views from the routed bank, one corner a session |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top through each stage on the bank's views; a stage runs again only when the content of its inputs or settings changes |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks |
| `make check-flat-timing`, `make check-clock-table`, `make check-scan-shift`, `make check-reset-x`, `make check-design-targets` (the last three with `LEVEL=`) | the project's own checks, each with a `-case` target that must fail on a bad input |

`build/` holds every build product and is never committed. A rehearsal of `.ci/run` in a fresh clone with an empty home folder passed at commit `c085159` in 10 minutes 49 seconds, beside the top's detailed route on the same machine.
