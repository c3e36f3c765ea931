# duffel-TSS

duffel-TSS is the tag-switch scheduler of a 48-core DPU. Cores hold packet work under 32-bit flow tags that are ordered, atomic or untagged, and ask the scheduler to switch their work to another flow, to take new work or to release it. The scheduler grants each request once the flow rules allow it: one core at a time in an atomic flow, and departures in arrival order from an ordered flow. It is built in ASAP7 at 900 MHz as one top level, `tss_top`, with four placed copies of one hardened flow-bank partition, `tss_bank`, and 21 SRAM macros.

![tss_top final](runs/pictures/tss_top_final_routing.png)

The final top of the frozen RTL (commit `13e0340`) with the flow of commit `e937e27`: its wires as the flow's final report draws them, from `6_final.odb` (copied from `make top-final`). The four banks sit above and below the spine, with RAMs beside and between them.

The design is not signed off. The bank's whole sign-off run ends SIGNOFF PASS. The top now has a final database and GDS, and its first whole sign-off run ends SIGNOFF FAIL: 20 checks pass, among them the DRC deck, the LVS trace, routing, placement, equivalence of the final and synthesized netlists, and mutants; gatesim, size, slack, clocks and electrical are open; rtl, power, ir and levels fail. Its detailed route (5 hours 7 minutes on 13 threads, no router or antenna violation) was followed by an ECO that swaps the threshold flavour of cells only, since an incremental detailed route on this router works over the whole die again (another five hours): setup at SS went from -72.8 ps on 666 endpoints to -13.4 ps on 8, with 2,071 cells moved to LVT. The hold misses (up to -23.4 ps at FF in func, on scan inputs), the slews on the scan-enable tree and one gated clock branch's slew need more buffers, hence a new route from the tree. Sign-off's gate simulation of the top fails from a fault of its own (a combinational net that does not follow its inputs); `make check-gate-replay`, which replays the RTL bench's ports on the same netlist in Icarus, stands in and passes. The power and drop checks simulate the final netlist the same way and fail with the same symptom, so the top's drop is not read by sign-off, and the flow's own estimate (2.06%) is above the 2% limit. The proof of the final netlist against the RTL finds differing next states, with 61 RTL registers that synthesis merged or removed; whether they differ only in unreachable states is not shown yet. The levels check failed because the bank's run predates a change to a top file that it hashed; the bank's run has been repeated since. Its cell count is above the specification's limit (`runs/route_top.rst`). A fourth pass from placement (flow of commits `5bcf80b` and `0a92238`) keeps each clock gate's flops together in the scan chains, splits long clock leaves, repairs slews after timing repair and holds more of M2 and M3 back at global route: its global route has no overflow, with 2,915 hold buffers at the tree and global route against 8,789, and its detailed route's first iteration left 35,085 violations in 42 minutes against 43,096 in 67; that route was stopped unfinished, so the fourth pass has no routed database yet. The rtl check passes every comparison item on the synthesized netlist and on the fourth pass's floorplan, placed, tree and global-route databases (`runs/route_top.rst`).

RTL freeze is declared at commit `13e0340`. From it on, every RTL change names the report, review finding or failing test that calls for it. The frozen RTL differs from that of the second pass in one change, made for that pass's worst setup path (the spare-descriptor count of the work-add port, `runs/route_top.rst`).

## Targets and results

Bench, coverage and mutant figures come from the RTL of commits `d165292` and `98d5c29` (the same figures at both), and the top's again from its whole sign-off run on the frozen RTL. The bank's routed figures come from its whole sign-off run on the bank rebuilt at commit `d165292` (its RTL unchanged since commit `86e45b5`; `runs/route_bank.rst`). The top's final figures (sign-off, clock table, flat timing, scan shift, gate replay, design targets) come from the frozen RTL (commit `13e0340`) with the flow of commit `e937e27`: its detailed route ran with the flow of commit `010fdd4`, and the ECO, final stage and GDS with that of commit `e937e27`. The top's second-pass figures come from the flow of commits `81c39d1` to `4668bff` on the RTL of commit `d165292`, and are the flow's own estimates, not sign-off's (`runs/route_top.rst`). Every routed figure rests on the RAMs' typical-only Liberty views, and every figure of the top on the bank's Liberty views, since sign-off times the top with them and not flat.

| target | required | measured | run |
|---|---|---|---|
| sustained rate, uniform-hash workload | at least 1.5 switches per cycle | 1.688 at 20 scoreboard entries | bench `test=workload` |
| uncontended switch latency | at most 13 cycles | 13 | bench `test=latency` |
| setup at SS, 1.111 ns, bank | no negative slack | +32.5 ps, routed and extracted | `signoff run signoff/tss_bank.toml` |
| hold at FF, bank | no negative slack | +8.0 ps, routed and extracted | same |
| setup at SS, 1.111 ns, top, second pass (RTL `d165292`) | no negative slack | -89.0 ps after repair at global route, 5 endpoints and -253.6 ps in total; the worst runs from `add_valid` to `u_add_in.spare[7]` (propagated clocks on global-route parasitics) | `runs/route_top.rst` |
| setup at SS, 1.111 ns, top, frozen RTL | no negative slack | final top: -13.4 ps on 8 endpoints, the worst from `u_promote.chase_descriptor[3]` to `u_core_state.resume[36]` (routed and extracted, after the ECO's threshold swaps; -72.8 ps on 666 before them, on the flow's timer) | `signoff run signoff/tss_top.toml` on the final top, `runs/route_top.rst` |
| hold, top | no negative slack | final top: func -23.4 ps at FF on 18 endpoints, the worst from `scan_in[4]` to `u_desc.free_map[3]/SI`, the others scoreboard scan inputs; shift -39.6 ps at FF on 20, the worst from `rst_n` to the core reset synchronizer, then the same scan inputs and the ring's input ports | same |
| top clock arrival at SS | balanced to the banks' mean | frozen RTL: top flops 434.9 ps mean, bank flops about 441.4 ps, RAM clock pins 429.5 to 451.1 ps; second pass: 424.8, about 424.4, and 431.7 to 438.1 ps (the flow's estimates after the tree) | `runs/route_top.rst` |
| top global route | no overflow | 0, after 10 extra iterations (frozen RTL) and 9 (second pass) | same |
| hold-buffer area and SLVT share, top | under 10% of cell area; at most 25% of cells | frozen RTL: 4.4% (8,789 buffers), 0 of 100,453 cells SLVT; second pass: 3.9% (7,788), 0 of 98,829 | `make check-design-targets LEVEL=tss_top` on each pass's global-route database |
| channels between banks | at most 12 um | 10.03 um above and below | same, second pass |
| top skew and insertion delay | within 100 ps across both levels; at most 595 ps | final top: 91.5 ps of skew and the latest sink at 485.0 ps (SS, late, derated), top flops 393.5 to 463.4 ps, bank flops 449.9 to 485.0 ps; on the tree's database, with the platform's wire model, 132.3 ps | `make check-clock-table` on the final top |
| flat timing, both levels | no negative slack | final top: SS setup -46.2 ps on 37 endpoints, SS hold -1.3 ps on 1, FF hold -21.6 ps on 18 | `make check-flat-timing` on the final top |
| top detailed route and layout checks | no violation | 0 router violations after 12 iterations (43,096 after the first), 5 h 7 min on 13 threads; 0 antenna violations; sign-off's DRC deck, LVS trace, routing and placement checks pass on the final top | `make top-route`, `signoff run signoff/tss_top.toml` |
| top IR drop | at most 2% | not read by sign-off: its power check's simulation of the final netlist fails (see Open); the flow's own analysis reads 2.06% on VDD and 2.15% on VSS with its own activity and sources | `signoff run signoff/tss_top.toml`, `make top-final` |
| top scan shift | every chain shifts | 8 chains of 14,538 flops in all, each at its netlist length and inversion, on the final top | `make check-scan-shift LEVEL=tss_top` |
| top function on gates | the bench passes on the synthesized and final netlists | sign-off's gate simulation fails from a fault of its own (see Open); the replay of the RTL bench's ports on the synthesized netlist in Icarus equals the RTL at every output sample of four runs | `make check-gate-replay` |
| top slews | Liberty's and the specification's limits | 156 pins over 320 ps at SS, 97 of them scan-enable pins up to 649 ps; clock slew 71.8 ps at TT against 60 ps at 8 flops of one gated branch | `signoff run signoff/tss_top.toml` |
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
| cells, top | 32,000 planned, 48,000 allowed after synthesis | 78,015 counted by sign-off without buffers and ties (86,892 synthesized, frozen RTL) | `signoff run signoff/tss_top.toml` |
| cells, bank | 36,000 planned | 3,062 synthesized, 3,741 placed after routing | `runs/route_bank.rst` |

## Closed and open

Closed:
- the specification, the interface document and the design review table (`doc/`);
- the two Murphi models of the flow protocol, which pass with the rules that they found missing (`make model`, outside CI);
- the RTL of every unit, and the self-checking testbench with its reference model: all twelve runs of each level pass, coverage and mutants of both levels reach their bars, and CI runs all three; RTL freeze at commit `13e0340`;
- the bank's back end and its whole sign-off run (SIGNOFF PASS, 28 checks), rebuilt from the committed files on a new machine with the same figures, and its own checks (design targets, scan shift, reset);
- the top's clock tree as designed: the trunk from `clk` up the lower channel to the spine centre, the bank ports on a branch of their own balanced to the banks' mean arrival, and the RAM clock pins joined after the tree (`runs/route_top.rst`);
- the top's global route with no overflow, on a placement spread over the whole spine;
- the top's detailed route of the frozen RTL (no router or antenna violation), its ECO by threshold swaps (`make top-eco`: no cell added or moved, no wire changed), its final stage and GDS (`make top-final`, flow of commit `e937e27`);
- on the final top, sign-off's DRC deck, LVS trace, routing, placement, grid, macros, parasitics, corners, structure, crossings, equivalence and constraint checks, and the own clock table (91.5 ps of skew, 485.0 ps latest sink) and scan shift (all eight chains, 14,538 flops);
- the function of the top's synthesized netlist against the RTL on four bench runs, by `make check-gate-replay` (Icarus), which stands in for sign-off's gate simulation;
- CI: lock, design, bench, coverage and mutants of both levels, the bank through global placement, the top synthesized on that bank's views, the early checks of both levels and the floorplan check on a bad input.

Open (listed in `signoff/pending` where `signoff` judges them):
- the top's timing on the final layout: setup misses by 13.4 ps on 8 endpoints at SS, hold by up to 23.4 ps on 18 at FF in func (scan inputs) and by up to 39.6 ps on 20 in shift (the reset inputs into their synchronizers, the same scan inputs, and the ring's input ports); the shift constraints do not yet treat the reset inputs as asynchronous as func's do. Hold needs buffers, which this flow can add only with a new detailed route, since an ECO's incremental detailed route reworks the whole die (another five hours). The next pass from the tree should repair hold at global route with more margin for the extraction (it lost up to 23 ps there) and give the scan-enable tree and the gated clock branches more drive;
- the top's slews: 97 scan-enable pins up to 649 ps against 320 ps at SS, some logic nets up to about 415 ps, and 71.8 ps of clock slew at TT against 60 ps at 8 flops of one gated branch;
- the top's drop and power: sign-off's power check simulates the final netlist with the workload and fails with the gate simulation's symptom (a row starting with 'tool:'), so the drop check has no power to read. The flow's own drop analysis, with its own activity and sources, reads 2.06% on VDD and 2.15% on VSS, above the 2% limit; no own check stands in for either;
- the proof of the final netlist against the RTL (sign-off's rtl check): 1 of 218 outputs, 1,161 of 14,508 registers' next states and 71 of 909 RAM inputs differ, and 61 RTL registers have no partner in the netlist (synthesis merged `bank_rst[1]` and `bank_rst[2]` with `bank_rst[0]`, for one). That registers merged on equal reachable values explain every difference is likely but not shown; the gate replay from reset agrees with the RTL on four bench runs;
- flat timing across both levels on the final top: SS setup -46.2 ps on 37 endpoints, SS hold -1.3 ps, FF hold -21.6 ps on 18; the worst setup path runs from the scoreboard into a bank (`u_scoreboard.launch_pick[51]` to `u_bank2/input_tag[21]`) and the worst hold from `scan_in[4]`; the other failing paths were not read one by one;
- sign-off's gate simulation of the top (a row starting with 'tool:'): with the RTL bench's stimulus, a combinational net of its simulated netlist (an OR4 of four request bits) kept its old value while its inputs changed, so core 1 was never granted; the same netlist passes in Icarus (`make check-gate-replay`, four of the twelve bench runs, ports only). The replay is the project's own check, not sign-off;
- the top's size, 78,015 cells by sign-off's count (buffers and ties aside) against 48,000 allowed, about 2.4 times the specification's planned 32,000, from the scoreboard's matrices, the per-core state and the register stages that shortened its paths. It is also why a detailed route takes 5 hours and 42.5 GB, and why the next pass cannot run from the tree to a signed-off GDS in one working day: the tree and global route (about 1 h 45 min), the detailed route (5 h), the ECO and final stage (45 min) and a sign-off run (about 1 h) take about 8.5 hours;
- the shared net names are mended in the ECO stage, not at their source: the tree's hold repair (`flow/tss_top/repair.tcl`) still names buffers and nets from one stem. The next pass from the tree should change it;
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
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | the top through each stage on the bank's views (`top-eco`: timing on extracted parasitics, threshold-flavour swaps where it misses, and fill); a stage runs again only when the content of its inputs or settings changes, and so does the bank's flow |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks |
| `make check-flat-timing`, `make check-clock-table`, `make check-scan-shift`, `make check-reset-x`, `make check-design-targets` (the last three with `LEVEL=`), `make check-gate-replay` (the top only) | the project's own checks, each with a `-case` target that must fail on a bad input |

`build/` holds every build product and is never committed. A rehearsal of `.ci/run` in a fresh clone with an empty home folder and a bare environment passed at commit `0a92238` in 16 minutes 33 seconds, and before that at commit `434cf49` in 17 minutes 28 seconds on an otherwise idle machine (17 minutes 55 seconds at commit `e937e27`, beside the top's whole sign-off run).
