# Hirundo-SRL

Hirundo-SRL is the sparse-residency load unit (`srlu`) of a 96-core GPU, one unit in each shader core's load path between the address stage and the L1 data cache. It takes a warp's load of 32 lanes, looks up the residency map for the 64 KB tiles that the lanes touch, sends the resident lanes to the L1, parks undecided lanes in a 64-entry replay queue while the map word is fetched from L2 or a fault goes to the MMU, and on the way back zeroes the data of nonresident lanes and writes a 2-bit status for every lane. It is built flat on ASAP7 with the metal stack cut to seven layers (M1 to M7), at 937.5 ps on `core_clk` and 1,250 ps on the asynchronous `mmu_clk`, with 16 SRAM macros.

![Routed layout of release-3: macros in black, standard cells in grey](runs/srlu_final.png)

The block is not signed off. The RTL was frozen at commit 2a143c3; the sign-off results since then called for two RTL changes, each with its reason in its commit, which take the L1 handshake inputs off the clock gate enables (4539c2e, 159c059). Clean checkouts have been built by `make signoff` from the RTL to GDS on M1 to M7 and run through the whole sign-off in the `func` and `shift` modes at the slow, typical and fast corners: release-1, release-2 (commit 309e84c) and release-3 (commit 098b019, the current design). No run has judged every check yet. The two constraint audits behind the sdc, constrained, exceptions and clocks checks trace every input port on its own, twice, and each trace is a search over the whole design (about 2.3 s at 213,000 instances), so they need over four hours after the first hour of the run, and a whole run about five and a half. They were stopped in release-2 and release-3, and those four checks are unjudged there; CI's early sign-off runs the sdc, constrained and exceptions checks on the placed design at every landing, and they pass. Every other failure stands in `signoff/pending` with its figure. The block is one flat level, so there is no timing across a hierarchy.

The outline is frozen with the RTL: die 574.56 x 164.16 um (94,320 um2), core 572.40 x 162.00 um (92,729 um2).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit-path throughput | 1 warp/cycle | 1.000 warp/cycle | release-3, sign-off bench, run `test=workload` |
| Return bandwidth | 136 GB/s | 136.5 GB/s | the same |
| Hit path, request in to L1 request out | 8 cycles | 7 cycles | the same |
| Return path, L1 data in to writeback out | 4 cycles | 3 cycles | the same |
| Bench on the synthesized and final netlists, four starts each | pass | 24 of 24 items pass | release-3, gatesim |
| Line and branch coverage | 90% each | 99.56%, 99.65% | release-3, coverage |
| Mutants killed, all and control | sign-off's bars | passed, one survivor (104, proved unobservable by `make prove`) | release-3, mutants; `make prove` |
| Final netlist equal to the synthesized netlist and the RTL | proved | proved | release-3, equiv and rtl |
| Setup at SS, `func`, routed | met | +26.9 ps | release-3, slack |
| Setup at TT and FF, `func`; setup in `shift` | met | +134.9 ps, +187.2 ps; +4.51 ns at SS | release-3, slack |
| Hold in both modes at SS, TT and FF | met | +21.9 ps (SS), +16.3 ps (TT), +10.3 ps (FF), both modes | release-3, slack |
| Static IR drop | 3% per rail | VDD 3.11% at the status table (open), VSS 2.88% | release-3, ir |
| DRC, LVS, router rules | clean | DRC clean on 198 windows, LVS 7 of 7, router rules clean | release-3, drc, lvs and routing |
| Constraints: sdc, constrained, exceptions | pass | pass on the placed design; not judged on the routed one | CI's early sign-off; release-3 |
| Utilization of the core | | 53.0% (cells, taps and macros) | release-3, `make layout-reports` |
| Outline | 3.5:1 | die 574.56 x 164.16 um, core 572.40 x 162.00 um | release-3 |
| SLVT share of instances | 25% | 6.34% of the final netlist | release-3 |
| Instances | about 52,000 | 136,920 synthesized, 213,082 final (open) | release-3, size and `make layout-reports` |
| Macros | 16 (18,200 um2) | 16 placed | release-3, macros |
| Grid tracks on M6, M7 | 30% each | 22.1%, 24.4% of the routed grid | release-3, `make layout-reports` |
| Scan chains | 16 within 5% | 16 chains of 2,609 to 2,611 flops (0.08%), all flushed by the shift simulation | release-3, `make scan-shift` |
| Clock insertion, core_clk at SS | | 380.0 to 436.6 ps, port registers -18.4 to +21.0 ps about the mean | release-3, `make layout-reports` |
| No control output unknown after reset | none | none, on the RTL and the synthesized netlist | release-3, `make x-check x-check-netlist` |

## Sign-off of release-3

release-3 printed `SIGNOFF FAIL srlu (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; open: ir`. Passed: lock, design, size, structure, bench (16 of 16), coverage, placement, grid, crossings, equiv, rtl, gatesim (24 of 24), parasitics, electrical, slack, corners, power, macros, LVS, mutants, DRC, routing and goals.

| Check | Figure | Cause |
|---|---|---|
| sdc, constrained, exceptions, clocks | not judged | The two constraint audits were stopped when they started, since they need over four hours (see above and runs/README.rst); CI's early sign-off passes sdc, constrained and exceptions on the placed design |
| ir (open, in `signoff/pending`) | VDD 3.11%, limit 3% (VSS 2.88% passes) | Only the status table's supply pins pass 3%: sign-off counts that register file at 6.8 mW, 6.0 mW from the kit view's clock-edge energy on its two clocks plus the specification's 0.8 mW; no cell passes 2.23% on VDD. Its M5 straps are already at half pitch (3.35% on release-2) |

The sign-off lines as printed are in `runs/release-3_signoff.txt`, and release-2's in `runs/release-2_signoff.txt`; runs/README.rst has both records.

## Using the repository

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the lock, the design description, the bench, coverage and mutants, then the four-state reset check on the RTL, the induction proof of the miss table's invariants, synthesis, the same check on the synthesized netlist, the flow through detailed placement with the floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off of the constraints on the placed design. It prints one line per check and ends with a count of passed and failed checks.

`make signoff` rebuilds the level from a clean checkout to GDS, runs the project's own scripts (layout reports, scan chain report and shift simulation, four-state checks) and then the whole sign-off, `signoff run signoff/srlu.toml`. On this machine the build to GDS takes about 17 minutes on 8 threads. With `SIGNOFF_CORES=6` every check but the constraint audits is done within about two hours; the audits start about an hour in and need over four hours more (release-2, runs/README.rst), so a whole run takes about five and a half hours, and the build should already stand when it starts.

| Command | What it does |
|---|---|
| `make bench` | The bench's runs in Verilator |
| `make model` | The protocol models in Murphi (outside CI; needs Debian's `rumur`) |
| `make prove` | The miss table's invariants proved by k-induction (SymbiYosys with Yices) |
| `make tech` | The seven-layer technology files under `build/tech/` |
| `make synth` | Synthesis into `build/synth/` |
| `make layout-ci` | The flow through placement, with its checks and the picture |
| `make layout-final` | The flow to the routed database, DEF, netlist and GDS |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make layout-reports` | Clock report, grid tracks, floorplan and utilization, SLVT share and picture of the final layout |
| `make scan-chains`, `make scan-shift` | The chain report and the shift simulation through every chain of the final netlist |
| `make x-check`, `make x-check-netlist` | The four-state reset check on the RTL and on the synthesized netlist |
| `make equivalence` | The synthesized or placed netlist proved equal to the RTL |
| `make signoff` | Every result from a clean checkout, then the whole sign-off |

`build/` holds every result and is never committed. Stages rerun when the contents of their inputs change, not their dates.

## Tools

The project needs the installed `signoff` command (sign-off is `signoff run signoff/srlu.toml`, and only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD, KLayout, SymbiYosys with Yices, and Tcl. The synthesis, place-and-route, simulation and equivalence tools that the team uses, their versions and the step that each runs are in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `models/` | Simulation models of the four SRAM macros and the clock-gate cell |
| `tb/`, `tests/cases/` | The reference model, the self-checking bench and its cases |
| `model/` | Protocol models of the replay, miss table, invalidate and fault rules |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings, the seven-layer technology script and the layout hooks |
| `scripts/` | The project's own checks and CI script |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | The plan, the interface specification, the design review and integration notes |
| `runs/` | The table of runs and their records |
