# Hirundo-SRL

Hirundo-SRL is the sparse-residency load unit (`srlu`) of a 96-core GPU, one unit in each shader core's load path between the address stage and the L1 data cache. It takes a warp's load of 32 lanes, looks up the residency map for the 64 KB tiles that the lanes touch, sends the resident lanes to the L1, parks undecided lanes in a 64-entry replay queue while the map word is fetched from L2 or a fault goes to the MMU, and on the way back zeroes the data of nonresident lanes and writes a 2-bit status for every lane. It is built flat on ASAP7 with the metal stack cut to seven layers (M1 to M7), at 937.5 ps on `core_clk` and 1,250 ps on the asynchronous `mmu_clk`, with 16 SRAM macros.

![Placement density of release 1.0's routed layout over 4 um bins, with the 16 macros in dark red](runs/srlu_final_small.png)

Release 1.0 is commit 0613328, and it is signed off. Its whole run, `make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release` in a clean checkout of that commit with an empty build folder and the locked limits in `signoff/`, printed `SIGNOFF PASS srlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and the project's own scripts passed on the same build: the floorplan checks (30 of 30, utilization and outline), the SLVT share, the grid tracks, the scan chain report and the shift simulation through all 16 chains, and the four-state checks on the RTL and the synthesized netlist. Its record check passed 22 of 22 items against the figures that closure-1 recorded in `runs/signoff.csv`. `make handoff`, run once on the same database, built every hand-off view in `build/handoff/` (Runs, Hand-off views of release 1.0). Nothing stands in `signoff/pending`. The printed lines are in `runs/release-1.0_signoff.txt` and `runs/release-1.0_scripts.txt`, and the grid track report in `runs/release-1.0_grid_tracks.txt`.

The RTL was frozen at commit 2a143c3; the sign-off results since then called for two RTL changes, each with its reason in its commit, which take the L1 handshake inputs off the clock gate enables (4539c2e, 159c059), and the plan's sizing rule set `LOOKUP_SLOTS` to 2 (07b395c), which corrects the planned size to about 134,000 instances at synthesis. The block is one flat level, so there is no timing across a hierarchy.

## Targets and results

Every figure is from release 1.0, the whole run of commit 0613328 above, and from the project's own scripts that the same command ran on the same build, unless the row names another run. Its final netlist is identical byte for byte to closure-1's and slots2-3's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clocks | `core_clk` 937.5 ps, `mmu_clk` 1,250 ps; `shift` 10 ns | as constrained; the sign-off's clocks check passed 16 of 16, with the 8,339 `core_clk` port registers within 15.8 ps of their mean arrival of 358.8 ps at SS (limit 46.9 ps) and clock slew 29.6 ps at TT (limit 60 ps) | release 1.0, slack and clocks |
| Setup, `func` | met at SS, TT and FF | +33.7 ps (SS, an address SRAM's read into `u_coalescer.c2_word[76]`), +149.2 ps (TT), +192.7 ps (FF) | release 1.0, slack |
| Setup, `shift` | met at SS, TT and FF | +4.54 ns, +4.63 ns, +4.69 ns | release 1.0, slack |
| Hold, both modes | met at SS, TT and FF | +12.0 ps (SS), +8.4 ps (TT), +5.0 ps (FF), the same in `func` and `shift`, each at a scan hop | release 1.0, slack |
| Port budgets (375, 420, 470, 515, 625 ps; scan ports 468.75 ps; 2.5 ns in `shift`) | met at every corner | met: the slack check times every port against its budget, from the mean clock arrival of its domain | release 1.0, slack |
| Clock insertion, `core_clk` at SS | | 362.4 to 424.7 ps (mean 385.3); the 8,339 port registers -14.5 to +20.4 ps about the mean of all 40,655 registers, by the flow's clock report | release 1.0, `make layout-reports` |
| Hit path, request in to L1 request out | 8 cycles | 7 cycles; 17 cycles in two passes for a load over three or four map words | release 1.0, bench (16 of 16), run `test=workload`; `test=review`, case `slot_second_pass` |
| Return path, L1 data in to writeback out | 4 cycles | 3 cycles | release 1.0, bench |
| Hit-path throughput | 1 warp/cycle | 1.000 warp/cycle | release 1.0, bench |
| Return bandwidth | 136 GB/s | 136.5 GB/s | release 1.0, bench |
| Replay pick, oldest ready entry from the wakeups of the cycle before | one cycle | one cycle: the pick's loop is timed within the core period | release 1.0, slack |
| Bench on the synthesized and final netlists, four starts each | pass | 24 of 24 | release 1.0, gatesim |
| Line and branch coverage | 90% each | 99.557% of lines (899 of 903), 99.654% of branches (288 of 289) | release 1.0, coverage |
| Mutants killed, all and control | 85%, 70% | 30 of 30; 19 of the 20 judged in control (a 21st is equivalent); the survivor, 104, is proved unobservable by `make prove` | release 1.0, mutants; `make prove` |
| Final netlist equal to the synthesized netlist and the RTL | proved | equiv 6 of 6, rtl 7 of 7; rtl notes that 27 of 129,381 compare points rest on 20,000 random cycles | release 1.0, equiv and rtl |
| Instances | about 134,000 at synthesis (ceiling 268,000) | 134,813 cells and 16 macros synthesized, 199,662 instances final | release 1.0, size and `make layout-reports` |
| Macros | 16 (18,200 um2) | 16 placed, 18,232 um2; macros 19 of 19 | release 1.0, macros and goals |
| Utilization of the core | 46% at the start | 45.5% at the floorplan (scan netlist and macros; 45.8% with the taps), 51.7% placed | release 1.0, floorplan logs and `make layout-reports` (`runs/release-1.0_scripts.txt`) |
| Outline | 3.5:1, die area at most 94,320 um2 | die 574.56 x 164.16 um (94,320 um2), core 572.40 x 162.00 um | release 1.0, `make layout-reports`, goals |
| SLVT share of instances | 25% | 7.80% of the final netlist | release 1.0, `make layout-reports` |
| Static IR drop | 3% per rail | VDD 2.81%, VSS 2.74% at TT (0.70 V), both worst at the status table's supply pins, with ideal supplies at the feed points | release 1.0, ir |
| Grid tracks on M6, M7 | 30% each | 22.1%, 24.4% of the routed grid | release 1.0, `make layout-reports` (`runs/release-1.0_grid_tracks.txt`) |
| Scan chains | 16 within 5% | 16 chains of 2,578 to 2,580 flops (0.08%), all flushed by the shift simulation | release 1.0, `make scan-chains scan-shift` |
| Signal layers | M1 to M7 | M2 to M7 for signals; no shape or via above M7 in the layout or the hand-off GDS | release 1.0, floorplan checks; `make handoff` |
| DRC, LVS, router rules | clean | DRC 3 of 3 on 198 of the die's 986 windows, LVS 7 of 7, router rules 6 of 6 | release 1.0, drc, lvs and routing |
| Constraints: sdc, constrained, exceptions, clocks | pass | pass: sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16 (port skew, clock slew, trees in both modes) | release 1.0 |
| No control output unknown after reset | none | none, on the RTL and the synthesized netlist | release 1.0, `make x-check x-check-netlist` |
| Verdict | SIGNOFF PASS | `SIGNOFF PASS srlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`; the project's scripts passed on the same build | release 1.0 |

## What is closed and what is open

Closed by release 1.0: every check of the sign-off, and every target in the table above. Open, none of which the sign-off judges as failing:

- `make equivalence`, the project's own equivalence job, ends inconclusive on the final netlist: 34,602 registers find no partner. The tree step copies each of the 99 clock gates among its loads (3,082 gates in the final netlist), the likely reason. Three variants of the job on release 1.0's netlist, which allow copied clock gates, alone and with two settle ticks or a named reset, ended the same way, and most copies take their enable and clock through buffers of their own, so they cannot be merged back by renaming nets (Team tools, Equivalence). The job proves the synthesized and placed netlists, as CI does; the final netlist's equivalence stands on the sign-off's equiv and rtl checks, and rtl notes that 27 of its 129,381 compare points rest on 20,000 random cycles.
- The RTL differs from the interface specification in one case: an L2 fetch loaded while the ports are closed for an MMU reset is counted as outstanding, so the invalidate-all of that reset marks it stale and the word is fetched once more (Protocol models). Only one fetch and its latency are lost; there is no bench case for it.
- The pipeline's protocol model has no resets or tickets; the message model holds both (Protocol models).
- Figures on paths into or out of the SRAMs, and the static drop, rest on the kit's typical-only SRAM views and on estimated macro powers, so they are estimates (Integration notes, Limits to know). The drop was computed at TT only.
- The L2 fill inputs still carry hold cells from the flow's 20 ps hold margin at data endpoints; the worst setup at SS is +33.7 ps, on an address SRAM's read into the coalescer.
- The hand-off timing models are more optimistic than flat timing by up to 62 ps of hold at the inputs (Integration notes, Timing models against flat timing; `runs/release-1.0_view_arcs.txt`).

## Using the repository

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the lock, the design description, the bench, coverage and mutants, then the four-state reset check on the RTL, the induction proof of the miss table's invariants, synthesis, the same check on the synthesized netlist, the flow through detailed placement with the floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off of the constraints on the placed design. It prints one line per check and ends with a count of passed and failed checks.

`make signoff` rebuilds the level from a clean checkout to GDS, runs the project's own scripts (layout reports, scan chain report and shift simulation, four-state checks) and then the whole sign-off, `signoff run signoff/srlu.toml`. On this machine the build to GDS and the scripts take about 20 minutes on 8 threads. Give it `SIGNOFF_CORES=6` (the default): the sign-off's own process peaked at 21.2 GB in closure-1, and each timing or audit session of release 1.0 was seen at up to 4.3 GB, which six slots fit in the machine's 47 GB. In release 1.0 most checks were done within 109 minutes (slack at 67 minutes, DRC at 108); the two constraint audits started 69 and 74 minutes in, ran side by side and took 3 hours 19 minutes (`shift`) and 3 hours 40 minutes (`func`), and the router-rule check, whose tiles take four threads each, ran most of its tiles one at a time once the `shift` audit had ended. The verdict came 5 hours 4 minutes after the sign-off began, and the whole run took 5 hours 24 minutes; closure-1's took about six and a quarter hours. Start it where six hours of the machine are free. A release run is `make signoff SIGNOFF_FLAGS=--release`; it compares its figures with `runs/signoff.csv`, which `SIGNOFF_FLAGS=--record` writes in a run of its own. `make -n signoff` prints the sign-off's command without running it.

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
