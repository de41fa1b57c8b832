# Hirundo-SRL

Hirundo-SRL is the sparse-residency load unit (`srlu`) of a 96-core GPU, one unit in each shader core's load path between the address stage and the L1 data cache. It takes a warp's load of 32 lanes, looks up the residency map for the 64 KB tiles that the lanes touch, sends the resident lanes to the L1, parks undecided lanes in a 64-entry replay queue while the map word is fetched from L2 or a fault goes to the MMU, and on the way back zeroes the data of nonresident lanes and writes a 2-bit status for every lane. It is built flat on ASAP7 with the metal stack cut to seven layers (M1 to M7), at 937.5 ps on `core_clk` and 1,250 ps on the asynchronous `mmu_clk`, with 16 SRAM macros.

![Routed layout of release-4: macros in black, standard cells in grey](runs/srlu_final.png)

The block is not signed off. The RTL was frozen at commit 2a143c3; the sign-off results since then called for two RTL changes, each with its reason in its commit, which take the L1 handshake inputs off the clock gate enables (4539c2e, 159c059). Clean checkouts have been built by `make signoff` from the RTL to GDS on M1 to M7 and run through the whole sign-off in the `func` and `shift` modes at the slow, typical and fast corners: release-1, release-2 (commit 309e84c), release-3 (commit 098b019) and release-4 (commit f4b6840, the same layout as release-3). release-4 is the first run that judged every check. It printed `SIGNOFF FAIL`, with 23 checks passed, IR open at 3.11% on VDD, and the sdc, constrained, exceptions and clocks checks failed because their two constraint audits had not finished when the check's time-out of 120 minutes stopped them. Each audit traces every port on its own, twice, and a trace from an input port is a search over the whole design (about 2.4 s at 213,000 instances), so an audit needs about five and a half hours. The sign-off configuration now allows that (`patience = 10`).

Since release-4 the register files' M5 straps are wider (commit 1beae10). A run of the slack and IR checks on that layout (ir-1) passed both, with 2.98% on VDD, and the other checks have not been run on it yet. Every failure stands in `signoff/pending` with its figure. CI's early sign-off runs the sdc, constrained and exceptions checks on the placed design at every landing, and they pass. The block is one flat level, so there is no timing across a hierarchy.

The outline is frozen with the RTL: die 574.56 x 164.16 um (94,320 um2), core 572.40 x 162.00 um (92,729 um2).

## Targets and results

The figures are those of release-4, the last whole sign-off. Where the current layout (ir-1) has been measured and differs, its figure follows.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit-path throughput | 1 warp/cycle | 1.000 warp/cycle | release-4, sign-off bench, run `test=workload` |
| Return bandwidth | 136 GB/s | 136.5 GB/s | the same |
| Hit path, request in to L1 request out | 8 cycles | 7 cycles | the same |
| Return path, L1 data in to writeback out | 4 cycles | 3 cycles | the same |
| Bench on the synthesized and final netlists, four starts each | pass | 24 of 24 items pass | release-4, gatesim |
| Line and branch coverage | 90% each | 99.56%, 99.65% | release-4, coverage |
| Mutants killed, all and control | sign-off's bars | passed, one survivor (104, proved unobservable by `make prove`) | release-4, mutants; `make prove` |
| Final netlist equal to the synthesized netlist and the RTL | proved | proved | release-4, equiv and rtl |
| Setup at SS, `func`, routed | met | +26.9 ps; ir-1 +8.1 ps | release-4 and ir-1, slack |
| Setup at TT and FF, `func`; setup in `shift` | met | +134.9 ps, +187.2 ps; +4.51 ns at SS | release-4, slack |
| Hold in both modes at SS, TT and FF | met | +21.9 ps (SS), +16.3 ps (TT), +10.3 ps (FF); ir-1 +24.5, +18.4, +10.3 ps | release-4 and ir-1, slack |
| Static IR drop | 3% per rail | VDD 3.11% at the status table (open), VSS 2.88%; ir-1 2.98%, 2.77% | release-4 and ir-1, ir |
| DRC, LVS, router rules | clean | DRC clean on 198 windows, LVS 7 of 7, router rules clean | release-4, drc, lvs and routing |
| Constraints: sdc, constrained, exceptions, clocks | pass | failed (audits stopped by the time-out) on the routed design; sdc, constrained and exceptions pass on the placed design | release-4; CI's early sign-off |
| Utilization of the core | | 53.0% (cells, taps and macros); ir-1 53.3% | release-4 and ir-1, `make layout-reports` |
| Outline | 3.5:1 | die 574.56 x 164.16 um, core 572.40 x 162.00 um | release-4 |
| SLVT share of instances | 25% | 6.34% of the final netlist; ir-1 6.84% | release-4 and ir-1 |
| Instances | about 52,000 | 136,920 synthesized, 213,082 final; ir-1 215,660 (open) | release-4 and ir-1, size and `make layout-reports` |
| Macros | 16 (18,200 um2) | 16 placed | release-4, macros |
| Grid tracks on M6, M7 | 30% each | 22.1%, 24.4% of the routed grid | release-4 and ir-1, `make layout-reports` |
| Scan chains | 16 within 5% | 16 chains of 2,609 to 2,611 flops (0.08%), all flushed by the shift simulation | release-4, `make scan-shift` |
| Clock insertion, core_clk at SS | | 380.0 to 436.6 ps, port registers -18.4 to +21.0 ps about the mean; ir-1 388.5 to 452.3 ps, -14.4 to +21.3 ps | release-4 and ir-1, `make layout-reports` |
| No control output unknown after reset | none | none, on the RTL and the synthesized netlist | release-4, `make x-check x-check-netlist` |

## Sign-off of release-4

release-4 printed `SIGNOFF FAIL srlu (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; open: ir`. Passed: lock, design, size, structure, bench (16 of 16), placement, grid, coverage, crossings, rtl, equiv, gatesim (24 of 24), electrical, parasitics, slack (36 of 36), corners, power, macros, mutants, DRC, LVS, routing and goals.

| Check | Figure | Cause |
|---|---|---|
| sdc, constrained, exceptions, clocks (in `signoff/pending`) | not finished after 120 minutes | Both constraint audits were stopped by the check's time-out after tracing 4,101 (func) and 4,169 (shift) of the 5,676 ports in their first pass. `patience` is now 10, which allows about six and a half hours |
| ir (open) | VDD 3.11%, limit 3% (VSS 2.88% passes) | Only the status table's supply pins pass 3%: sign-off counts that register file at 6.8 mW, 6.0 mW from the kit view's clock-edge energy on its two clocks plus the specification's 0.8 mW. Its wider M5 straps (ir-1) take it to 2.98% |

Its worst setup path at every corner runs from the L2 fill inputs into the miss table's fill buffer, and its worst hold path at every corner is a scan hop between two replay queue entries. The sign-off lines as printed are in `runs/release-4_signoff.txt`, and the earlier releases' beside it. runs/README.rst has their records, with the causes of the worst paths.

## Using the repository

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the lock, the design description, the bench, coverage and mutants, then the four-state reset check on the RTL, the induction proof of the miss table's invariants, synthesis, the same check on the synthesized netlist, the flow through detailed placement with the floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off of the constraints on the placed design. It prints one line per check and ends with a count of passed and failed checks.

`make signoff` rebuilds the level from a clean checkout to GDS, runs the project's own scripts (layout reports, scan chain report and shift simulation, four-state checks) and then the whole sign-off, `signoff run signoff/srlu.toml`. On this machine the build to GDS takes about 17 minutes on 8 threads. With `SIGNOFF_CORES=6` every check but the constraint audits is done within two to four hours, depending on how long the audits hold two of the six slots; the audits start about an hour in and need about five and a half hours (release-4), so a whole run takes about seven hours. Start it at once in a fresh session.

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
