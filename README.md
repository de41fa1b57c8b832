# Hirundo-SRL

Hirundo-SRL is the sparse-residency load unit (`srlu`) of a 96-core GPU, one unit in each shader core's load path between the address stage and the L1 data cache. It takes a warp's load of 32 lanes, looks up the residency map for the 64 KB tiles that the lanes touch, sends the resident lanes to the L1, parks undecided lanes in a 64-entry replay queue while the map word is fetched from L2 or a fault goes to the MMU, and on the way back zeroes the data of nonresident lanes and writes a 2-bit status for every lane. It is built flat on ASAP7 with the metal stack cut to seven layers (M1 to M7), at 937.5 ps on `core_clk` and 1,250 ps on the asynchronous `mmu_clk`, with 16 SRAM macros.

![Placement density of repairs-4's routed layout over 4 um bins, with the 16 macros in dark red](runs/srlu_final_small.png)

The current design is that of commit 8761503 (RTL and constraints), and it is signed off. Its whole run, repairs-4, was `make signoff` in a clean checkout of ce88306 (whose RTL and constraints are those of 8761503) with an empty build folder and the locked limits in `signoff/`: the build to GDS, the project's own scripts on that build, and then `signoff run signoff/srlu.toml -j 6`, which printed `SIGNOFF PASS srlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` 2 hours 24 minutes after it started (Runs, Repairs-4). The project's scripts passed on the same build: the floorplan checks (30 of 30), the SLVT share, the grid tracks, the scan chain report and the shift simulation through all 16 chains, and the four-state checks on the RTL and the synthesized netlist. The printed lines are in `runs/repairs-4_signoff.txt` and `runs/repairs-4_scripts.txt`. Of the earlier whole runs of this RTL, repairs-1 failed only its record check, on figures that had moved with the design and were renewed after it, and repairs-3, whose final netlist has the same MD5 sum as repairs-4's, was stopped by hand before its verdict (Runs, Repairs-1 and Repairs-3).

Release 1.0 is commit 0613328, the design that a whole run signed off before it (`SIGNOFF PASS srlu: 29 passed`, Runs, Release 1.0). Since then the RTL holds a miss table entry until every waiting load has taken its word or error, keeps one-pass loads within the 8-cycle hit limit while other loads replay, and counts an L2 fetch as outstanding from its first offer, and both modes' constraints limit fanout to 32. The block is one flat level, so there is no timing across a hierarchy.

## Targets and results

Every figure is from repairs-4, the whole run of commit ce88306 above, and from the project's own scripts on the same build, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clocks | `core_clk` 937.5 ps, `mmu_clk` 1,250 ps; `shift` 10 ns | as constrained; the clocks check passed 16 of 16, with the 8,339 `core_clk` port registers within 18.6 ps of their mean arrival of 361.4 ps at SS (limit 46.9 ps) and clock slew 40.4 ps at TT (limit 60 ps) | repairs-4, slack and clocks |
| Setup, `func` | met at SS, TT and FF | +30.9 ps (SS, `mmu_tx_ready` into the fault record queue's register file), +143.4 ps (TT), +197.3 ps (FF) | repairs-4, slack |
| Setup, `shift` | met at SS, TT and FF | +4.47 ns, +4.57 ns, +4.63 ns | repairs-4, slack |
| Hold, both modes | met at SS, TT and FF | +15.4 ps (SS), +9.1 ps (TT), +2.8 ps (FF), the same in `func` and `shift`, each at a scan hop | repairs-4, slack |
| Port budgets (375, 420, 470, 515, 625 ps; scan ports 468.75 ps; 2.5 ns in `shift`) | met at every corner | met: the slack check times every port against its budget, from the mean clock arrival of its domain | repairs-4, slack |
| Fanout | 32 loads a net (Plan, Fanout) | at most 32 in both modes at every corner | repairs-4, electrical (19 of 19) |
| Clock insertion, `core_clk` at SS | | 361.5 to 437.7 ps (mean 389.5); the 8,339 port registers -18.6 to +24.3 ps about the mean of all 40,859 registers, by the flow's clock report | repairs-4, `make layout-reports` |
| Hit path, request in to L1 request out | 8 cycles | 8 cycles, the worst one-pass load of the workload run, which mixes them with loads that replay; 7 cycles in its sustained phase; 17 cycles in two passes for a load over three or four map words | repairs-4, bench (16 of 16), run `test=workload`; `test=review`, case `slot_second_pass` |
| Return path, L1 data in to writeback out | 4 cycles | 3 cycles | repairs-4, bench |
| Hit-path throughput | 1 warp/cycle | 1.000 warp/cycle | repairs-4, bench |
| Return bandwidth | 136 GB/s | 136.5 GB/s | repairs-4, bench |
| Replay pick, oldest ready entry from the wakeups of the cycle before | one cycle | one cycle: the pick's loop is timed within the core period | repairs-4, slack |
| Bench on the synthesized and final netlists, four starts each | pass | 24 of 24 | repairs-4, gatesim |
| Line and branch coverage | 90% each | 99.562% of lines (909 of 913), 99.666% of branches (298 of 299) | repairs-4, coverage |
| Mutants killed, all and control | 85%, 70% | 30 of 30; 19 of the 20 judged in control (a 21st is equivalent), and the survivor, 104, is proved unobservable by `make prove` | repairs-4, mutants; `make prove` |
| Final netlist equal to the synthesized netlist and the RTL | proved | equiv 6 of 6, rtl 6 of 6, every compare point proved | repairs-4, equiv and rtl |
| Instances | about 134,000 at synthesis (ceiling 268,000) | 140,884 cells synthesized (about 139,140 without buffers and ties) and 16 macros, 203,988 instances final | repairs-4, size and `make layout-reports` |
| Macros | 16 (18,200 um2) | 16 placed, 18,232 um2; macros 19 of 19 | repairs-4, macros and goals |
| Utilization of the core | 46% at the start | 45.9% at the floorplan (scan netlist and macros; 46.3% with the taps), 52.1% placed | repairs-4, floorplan logs and `make layout-reports` |
| Outline | 3.5:1, die area at most 94,320 um2 | die 574.56 x 164.16 um (94,320 um2), core 572.40 x 162.00 um | repairs-4, `make layout-reports`, goals |
| SLVT share of instances | 25% | 6.49% of the final netlist | repairs-4, `make layout-reports` |
| Static IR drop | 3% per rail | VDD 2.83%, VSS 2.75% at TT (0.70 V), both worst at the status table's supply pins, with ideal supplies at the feed points | repairs-4, ir |
| Grid tracks on M6, M7 | 30% each | 22.1%, 24.4% of the routed grid | repairs-4, `make layout-reports` |
| Scan chains | 16 within 5% | 16 chains of 2,591 to 2,593 flops (0.08%), all flushed by the shift simulation | repairs-4, `make scan-chains scan-shift` |
| Signal layers | M1 to M7 | M2 to M7 for signals; no net above M7 | repairs-4, floorplan checks and routing |
| DRC, LVS, router rules | clean | DRC 3 of 3 on 198 of the die's 986 windows, LVS 7 of 7, router rules 6 of 6 | repairs-4, drc, lvs and routing |
| Constraints: sdc, constrained, exceptions, clocks | pass | pass: sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16 (port skew, clock slew, trees in both modes) | repairs-4 |
| No control output unknown after reset | none | none, on the RTL and the synthesized netlist | repairs-4, `make x-check x-check-netlist` |
| Verdict | SIGNOFF PASS | `SIGNOFF PASS srlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | repairs-4 |

## What is closed and what is open

Closed by repairs-4: the verdict, every check of the sign-off, and every target in the table above. Open:

- `make equivalence`, the project's own equivalence job, ended inconclusive on the final netlist that repairs-2, repairs-3 and repairs-4 built to the same MD5 sum: 39,264 registers found no partner, because the tree step copies each clock gate among its loads and most copies take their enable and clock through buffers of their own (Team tools, Equivalence). It was not run again on repairs-4. The job proves the synthesized and placed netlists, as CI does, and the final netlist's equivalence stands on the sign-off's equiv and rtl checks, which repairs-4 proved at every compare point.
- Neither protocol model checks an entry that turns from FAULT to ERROR between a load's C3 and C6. The pipeline model has no MMU and the message model no pipeline stages, and the bench's entry hold case covers it. The pipeline's model also has no resets or tickets; the message model holds both (Protocol models).
- Figures on paths into or out of the SRAMs, and the static drop, rest on the kit's typical-only SRAM views and on estimated macro powers, so they are estimates (Integration notes, Limits to know). The drop was computed at TT only.
- The L2 fill inputs still carry hold cells from the flow's 20 ps hold margin at data endpoints. Hold at FF is +2.8 ps, at a scan hop.
- The hand-off timing models of repairs-4's layout are more optimistic than flat timing by up to 47 ps of hold at the inputs, and on the earliest clock to output of `l1req_valid` the model is up to 3.4 ps later than flat timing, optimistic for hold at the L1 (Runs, Repairs-4; Integration notes, Timing models against flat timing).

## Using the repository

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the lock, the design description, the bench, coverage and mutants, then the four-state reset check on the RTL, the induction proof of the miss table's invariants, synthesis, the same check on the synthesized netlist, the flow through detailed placement with the floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off of the constraints on the placed design. It prints one line per check and ends with a count of passed and failed checks.

`make signoff` rebuilds the level from a clean checkout to GDS, runs the project's own scripts (layout reports, scan chain report and shift simulation, four-state checks) and then the whole sign-off, `signoff run signoff/srlu.toml`. On this machine the build to GDS takes 5 to 20 minutes on 8 threads, and the scripts a few more. Give it `SIGNOFF_CORES=6` (the default): the sign-off's own process peaked at 21.2 GB in closure-1, and each timing or audit session was seen at up to 4.3 GB, which six slots fit in the machine's 47 GB. In repairs-4 slack passed 26 minutes into the sign-off and DRC 54 minutes in, and the verdict came 2 hours 24 minutes in, when the two constraint audits and the router-rule check ended. In repairs-3 the audits alone took 3 hours 47 minutes and 4 hours 8 minutes, and release 1.0's sign-off took 5 hours 4 minutes, so start it where six hours of the machine are free. A release run is `make signoff SIGNOFF_FLAGS=--release`; every run compares its figures with `runs/signoff.csv`, which `SIGNOFF_FLAGS=--record` writes in a run of its own. After a change that moves those figures, renew them with `signoff run signoff/srlu.toml --record --only` and the checks that give them, and commit the file, or the record check fails. `make -n signoff` prints the sign-off's command without running it.

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (above) |
| `make bench` | The bench's runs in Verilator |
| `make model` | The protocol models in Murphi (outside CI; needs Debian's `rumur`) |
| `make prove` | The miss table's invariants proved by k-induction (SymbiYosys with Yices) |
| `make tech` | The seven-layer technology files under `build/tech/` |
| `make synth` | Synthesis into `build/synth/` |
| `make layout-ci` | The flow through detailed placement, with its checks and the picture |
| `make layout-final` | The flow to the routed database, DEF, netlist and GDS |
| `make handoff` | The hand-off views in `build/handoff/`: GDS (checked to hold no shape above M7), LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC and the scan chain order |
| `make handoff-arcs` | Port arcs of each corner's model beside the whole sign-off's flat timing of the same ports, into `build/handoff/arcs.txt` |
| `make layout-reports` | Clock report, grid tracks, floorplan and utilization, SLVT share and pictures of the final layout |
| `make layout-picture` | The pictures of the final layout alone, at full size and small, from the DEF that `make layout-final` left |
| `make scan-chains`, `make scan-shift` | The chain report and the shift simulation through every chain of the final netlist |
| `make x-check`, `make x-check-netlist` | The four-state reset check on the RTL and on the synthesized netlist |
| `make equivalence` | The synthesized netlist, or the one that `EQ_NETLIST` names, proved equal to the RTL |
| `make signoff` | Every result from a clean checkout, then the whole sign-off |

`build/` holds every result and is never committed. Stages rerun when the contents of their inputs change, not their dates.

## Tools

The project needs the installed `signoff` command (sign-off is `signoff run signoff/srlu.toml`, and only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD, KLayout, SymbiYosys with Yices, and Tcl. The synthesis, place-and-route, simulation and equivalence tools that the team uses, their versions and the step that each runs are in `tools/README.rst` (Team tools).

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
| `signoff/` | Sign-off configuration, the copy of the locked limits that the lock check compares, and the open items |
| `tools/` | The team's tools: make includes, the synthesis script, the equivalence job, log excerpts and their versions (Team tools) |
| `doc/` | The plan, the interface specification, the design review and integration notes |
| `runs/` | The table of runs and their records |
