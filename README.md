# duffel-TSS

duffel-TSS is the tag-switch scheduler of a 48-core DPU. Cores hold packet work under 32-bit flow tags that are ordered, atomic or untagged, and ask the scheduler to switch their work to another flow, to take new work or to release it. The scheduler grants each request once the flow rules allow it: one core at a time in an atomic flow, and departures in arrival order from an ordered flow. It is built in ASAP7 at 900 MHz as one top level, `tss_top`, with four placed copies of one hardened flow-bank partition, `tss_bank`, and 21 SRAM macros.

![tss_top placed](runs/pictures/tss_top_place.png)

The design is not signed off. Both levels have been placed at full size. The top misses setup timing at placement by 492 ps and its cell count is above the specification's limit. Clock trees, routing and the whole sign-off runs have not been done.

## Targets and results

Figures come from the RTL of commit `0a37fd9` and from the runs that each row names (records in `runs/`). One change of that commit, the context RAM's write stage, let two cores run in one atomic flow under random traffic and was reverted in `e28a416`; the bench figures below hold for both commits, and the placement has not been repeated since the revert.

| target | required | measured | run |
|---|---|---|---|
| sustained rate, uniform-hash workload | at least 1.5 switches per cycle | 1.688 at 20 scoreboard entries | bench `test=workload` |
| uncontended switch latency | at most 13 cycles | 13 | bench `test=latency` |
| setup at SS, 1.111 ns, bank | no negative slack | +30.9 ps at placement, ideal clocks | `runs/place_bank.rst` (commit 185fba7) |
| setup at SS, 1.111 ns, top | no negative slack | -492.2 ps at placement, -278.3 ps after a setup repair pass, ideal clocks | `runs/place_top_registered.rst`, `runs/place_top.rst` |
| hold at FF | no negative slack | bank -4.6 ps, top -11.6 ps, before hold repair | same records |
| bank utilization and aspect | 52%, 1.6 to 1 | 52.7%, 1.61 to 1 | `runs/place_bank.rst` |
| channels between banks | at most 12 um | 10.03 um | `make check-design-targets` on the placed top of commit 185fba7 |
| top aspect | about 2 to 1 | 1.30 to 1 (a known miss, see the design review, R13) | `runs/place_top.rst` |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | `make check-design-targets` on the placed levels of commit 185fba7 |
| cells, top | 32,000 planned, 48,000 allowed after synthesis | 80,293 (about 72,000 without buffers) | `runs/trial_synthesis.rst`, `runs/place_top_registered.rst` |
| cells, bank | 36,000 planned | 3,066 | `runs/trial_synthesis.rst` |
| skew, insertion delay, IR drop, hold-buffer area | as in the specification | not measured: no clock tree or routing yet | |

## Closed and open

Closed:
- the specification, the interface document and the design review table (`doc/`);
- the two Murphi models of the flow protocol, which pass with the rules that they found missing (`make model`, outside CI);
- the RTL of every unit, and the self-checking testbench with its reference model: all twelve runs pass on the RTL of both levels, and the mutants of both levels reach the bars (listed survivors are printed by `signoff run signoff/tss_top.toml --only mutants`);
- constraints of both levels in both modes, the flow through placement at both levels, the floorplan check, and the project's own checks for scan shift, unknown outputs after reset, flat timing, the clock table and the design targets.

Open (listed in `signoff/pending` where `signoff` judges them):
- setup timing of the top at placement (-492 ps), from logic depth in the free-descriptor search and the descriptor read path;
- the top's size, about 2.3 times the specification's planned 32,000 cells, from the scoreboard's matrices and the per-core state;
- clock trees, routing, extraction, GDS, the whole `signoff run` of both levels, coverage and RTL freeze.

## Building

The project needs the `signoff` command installed on this machine (it is the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`). Nothing else is fetched.

| command | does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench and mutants of both levels, the bank through global placement with its checks, the early constraint checks of both levels and the floorplan check on a bad input |
| `make bench` | the bench on the RTL of both levels |
| `make model` | the Murphi models of the flow protocol (about five minutes, not in CI) |
| `make bank-place`, `make bank-abstract`, `make top-place` | the flow through placement |
| `make check-scan-shift`, `make check-reset-x`, `make check-design-targets` (each with `LEVEL=`) | the project's own checks |

`build/` holds every build product and is never committed. CI took about 31 minutes in a fresh clone, most of it in the top's mutants and synthesis.
