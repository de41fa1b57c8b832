# Hirundo-SRL

Hirundo-SRL is the sparse-residency load unit (`srlu`) of a 96-core GPU, one unit in each shader core's load path between the address stage and the L1 data cache. It takes a warp's load of 32 lanes, looks up the residency map for the 64 KB tiles that the lanes touch, sends the resident lanes to the L1, parks undecided lanes in a 64-entry replay queue while the map word is fetched from L2 or a fault goes to the MMU, and on the way back zeroes the data of nonresident lanes and writes a 2-bit status for every lane. It is built flat on ASAP7 with the metal stack cut to seven layers (M1 to M7), at 937.5 ps on `core_clk` and 1,250 ps on the asynchronous `mmu_clk`, with 16 SRAM macros.

![Routed layout of slots2-3, the current design: macros in black, standard cells in grey](runs/srlu_final.png)

The block is not signed off. The RTL was frozen at commit 2a143c3; the sign-off results since then called for two RTL changes, each with its reason in its commit, which take the L1 handshake inputs off the clock gate enables (4539c2e, 159c059), and the plan's sizing rule set `LOOKUP_SLOTS` to 2 (07b395c), which corrects the planned size to about 134,000 instances at synthesis. Clean checkouts have been built by `make signoff` from the RTL to GDS on M1 to M7 and run through the whole sign-off in the `func` and `shift` modes at the slow, typical and fast corners: release-1, release-2 (commit 309e84c), release-3 (commit 098b019) and release-4 (commit f4b6840, the same layout as release-3). release-4 is the last whole run and the first that judged every check. It printed `SIGNOFF FAIL`, with 23 checks passed, IR open at 3.11% on VDD, and the sdc, constrained, exceptions and clocks checks failed because their two constraint audits had not finished when the check's time-out of 120 minutes stopped them. Each audit traces every port on its own, twice, and a trace from an input port is the timer's search over the whole design, about 2 s at 200,000 instances whatever the port's reach (runs/README.rst, Cost of a constraint audit's port trace), so an audit needs three to five and a half hours. The sign-off configuration now allows that (`patience = 10`).

The current design (slots2-3: `LOOKUP_SLOTS` 2, hold repair from a reference register picked at each step, scan hops repaired to a margin of their own, wider register-file straps) has had no whole run. A partial sign-off of its layout passed every check that it judged: lock, design, size, structure, placement, grid, crossings, rtl, equiv, gatesim, power, ir, parasitics, electrical, slack, corners, lvs, macros, drc and routing (`runs/slots2-3_signoff.txt`); its goals check ended in an error, since a partial run without the bench and the layout checks measures none of the figures it compares, and the constraint audits need a whole run. The project's own scripts passed on it. Every failure stands in `signoff/pending` with its figure. CI's early sign-off runs the sdc, constrained and exceptions checks on the placed design at every landing, and they pass. The block is one flat level, so there is no timing across a hierarchy.

## Targets and results

The figures are those of slots2-3, the current design's layout, from a partial sign-off (`signoff run --only` of the checks named) and the project's scripts on its build; where slots2-3 has not been judged, release-4's figure stands with its run named. release-4 had `LOOKUP_SLOTS` at 4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit-path throughput | 1 warp/cycle | 1.000 warp/cycle | slots2-function, sign-off bench, run `test=workload` |
| Return bandwidth | 136 GB/s | 136.5 GB/s | the same |
| Hit path, request in to L1 request out | 8 cycles | 7 cycles; 17 cycles in two passes for a load over three or four map words | the same; `test=review`, case `slot_second_pass` |
| Return path, L1 data in to writeback out | 4 cycles | 3 cycles | slots2-function |
| Replay pick, oldest ready entry from the wakeups of the cycle before | one cycle | one cycle: the pick's loop is timed within the core period | slots2-3, slack |
| Bench on the synthesized and final netlists, four starts each | pass | 24 of 24 items pass | slots2-3, gatesim |
| Line and branch coverage | 90% each | 99.56%, 99.65% | slots2-function, coverage |
| Mutants killed, all and control | sign-off's bars | 30 of 30, 19 of 20; one survivor (104, proved unobservable by `make prove`) | slots2-function, mutants; `make prove` |
| Final netlist equal to the synthesized netlist and the RTL | proved | equiv and rtl pass; rtl notes that 27 of 129,381 compare points rest on 20,000 random cycles | slots2-3, equiv and rtl |
| Setup at SS, `func`, routed | met | +33.7 ps | slots2-3, slack |
| Setup at TT and FF, `func`; setup in `shift` | met | +149.2 ps, +192.7 ps; +4.54 ns at SS | slots2-3, slack |
| Hold in both modes at SS, TT and FF | met | +12.0 ps (SS), +8.4 ps (TT), +5.0 ps (FF) | slots2-3, slack |
| Port budgets (375, 420, 470, 515, 625 ps) | met at every corner | met: the slack check times every port against its budget | slots2-3, slack |
| Static IR drop | 3% per rail | VDD 2.81%, VSS 2.74%, both worst at the status table's supply pins | slots2-3, ir |
| DRC, LVS, router rules | clean | DRC clean on 198 of the die's 986 windows, LVS 7 of 7, router rules 6 of 6 | slots2-3, drc, lvs and routing |
| Constraints: sdc, constrained, exceptions, clocks | pass | failed on the routed design (audits stopped by the time-out); sdc, constrained and exceptions pass on the placed design | release-4; CI's early sign-off |
| Utilization of the core | 46% at the start | 51.7% placed (cells, taps and macros) | slots2-3, `make layout-reports` |
| Outline | 3.5:1 | die 574.56 x 164.16 um (94,320 um2), core 572.40 x 162.00 um | slots2-3, `make layout-reports` |
| SLVT share of instances | 25% | 7.80% of the final netlist | slots2-3, `make layout-reports` |
| Instances | about 134,000 at synthesis (ceiling 268,000) | 134,829 synthesized, 199,662 final | slots2-3, size and `make layout-reports` |
| Macros | 16 (18,200 um2) | 16 placed | slots2-3, macros |
| Grid tracks on M6, M7 | 30% each | 22.1%, 24.4% of the routed grid | slots2-3, `make layout-reports` |
| Signal layers | M1 to M7 | M2 to M7 for signals, no shape or via above M7 | slots2-3, `make layout-reports` (floorplan checks) |
| Scan chains | 16 within 5% | 16 chains of 2,578 to 2,580 flops (0.08%), all flushed by the shift simulation | slots2-3, `make scan-shift` |
| Clock insertion, core_clk at SS | | 362.4 to 424.7 ps (mean 385.3), port registers -14.5 to +20.4 ps about the mean | slots2-3, `make layout-reports` |
| No control output unknown after reset | none | none, on the RTL and the synthesized netlist | slots2-3 build, `make x-check x-check-netlist` |
| Verdict | SIGNOFF PASS | not signed off: release-4 printed SIGNOFF FAIL; slots2-3 has had no whole run | release-4 |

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

`make signoff` rebuilds the level from a clean checkout to GDS, runs the project's own scripts (layout reports, scan chain report and shift simulation, four-state checks) and then the whole sign-off, `signoff run signoff/srlu.toml`. On this machine the build to GDS takes about 17 minutes on 8 threads. Give it `SIGNOFF_CORES=6`: the sign-off's own process took up to 13.5 GB in release-4 and each timing or audit session 4.3 to 4.8 GB, so six sessions fit in the machine's 47 GB. Every check but the constraint audits is done within two to four hours; the audits start about an hour in and need three to five and a half hours, so a whole run takes about seven hours. Start it at once in a fresh session. The figures that `runs/signoff.csv` records have moved since release-4 (`LOOKUP_SLOTS` 2, fewer hold cells), so the next whole run renews them with `SIGNOFF_FLAGS=--record`.

| Command | What it does |
|---|---|
| `make bench` | The bench's runs in Verilator |
| `make model` | The protocol models in Murphi (outside CI; needs Debian's `rumur`) |
| `make prove` | The miss table's invariants proved by k-induction (SymbiYosys with Yices) |
| `make tech` | The seven-layer technology files under `build/tech/` |
| `make synth` | Synthesis into `build/synth/` |
| `make layout-ci` | The flow through placement, with its checks and the picture |
| `make layout-final` | The flow to the routed database, DEF, netlist and GDS |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC and the scan chain order |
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
