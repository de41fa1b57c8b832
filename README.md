# Hirundo-SRL

Hirundo-SRL is the sparse-residency load unit (`srlu`) of a 96-core GPU, one unit in each shader core's load path between the address stage and the L1 data cache. It takes a warp's load of 32 lanes, looks up the residency map for the 64 KB tiles that the lanes touch, sends the resident lanes to the L1, parks undecided lanes in a 64-entry replay queue while the map word is fetched from L2 or a fault goes to the MMU, and on the way back zeroes the data of nonresident lanes and writes a 2-bit status for every lane. It is built flat on ASAP7 with the metal stack cut to seven layers (M1 to M7), at 937.5 ps on `core_clk` and 1,250 ps on the asynchronous `mmu_clk`, with 16 SRAM macros.

![Routed layout of release-1: macros in black, standard cells in grey](runs/srlu_final.png)

The block is not signed off. The first full pass is nearly done: the RTL is frozen at commit 2a143c3, and a clean checkout of commit 0380267 was built by `make signoff` from the RTL to GDS on M1 to M7 and run through the whole sign-off in the `func` and `shift` modes at the slow, typical and fast corners (run release-1 in runs/). That sign-off run had not finished its last checks when the session ended, so a whole run is still owed. Every check that failed in it stands in `signoff/pending` with its figure. The block is one flat level, so there is no timing across a hierarchy.

RTL freeze: the RTL is frozen at commit 2a143c3. A later RTL change needs a reason from a report, a review or a failing test, and its commit gives that reason. The outline is frozen with it: die 574.56 x 164.16 um (94,320 um2), core 572.40 x 162.00 um (92,729 um2).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit-path throughput | 1 warp/cycle | 1.000 warp/cycle | release-1, sign-off bench, run `test=workload` |
| Return bandwidth | 136 GB/s | 136.5 GB/s | the same |
| Hit path, request in to L1 request out | 8 cycles | 7 cycles | the same |
| Return path, L1 data in to writeback out | 4 cycles | 3 cycles | the same |
| Bench on the synthesized and final netlists, four starts each | pass | 24 of 24 items pass | release-1, gatesim |
| Line and branch coverage | 90% each | 99.56%, 99.65% | release-1, coverage |
| Final netlist equal to the synthesized netlist and the RTL | proved | proved | release-1, equiv and rtl |
| Setup at SS, `func`, routed | met | -121.1 ps (337 endpoints, TNS -16.98 ns; open) | release-1, slack |
| Setup at TT and FF, `func`; setup in `shift` | met | +16.4 ps, +90.2 ps; +4.4 ns | release-1, slack |
| Hold in both modes at SS, TT and FF | met | -8.3, -3.4, -6.1 ps at input ports (open) | release-1, slack |
| Static IR drop | 3% per rail | VDD 3.34%, VSS 3.04% (open) | release-1, ir |
| Utilization of the core | | 51.5% (cells, taps and macros) | release-1, `make layout-reports` |
| Outline | 3.5:1 | die 574.56 x 164.16 um, core 572.40 x 162.00 um | release-1 |
| SLVT share of instances | 25% | 5.00% of the final netlist | release-1 |
| Instances | about 52,000 | 138,504 synthesized, 197,717 final (open) | synth-4, release-1 |
| Macros | 16 (18,200 um2) | 16 placed | release-1, macros |
| Grid tracks on M6, M7 | 30% each | 22.1%, 24.4% of the routed grid | release-1, `make layout-reports` |
| Scan chains | 16 within 5% | 16 chains of 2,608 to 2,610 flops (0.08%), all flushed by the shift simulation | release-1, `make scan-shift` |
| Clock insertion, core_clk at SS | | 356.2 to 407.4 ps, port registers -18.2 to +30.6 ps about the mean | release-1, `make layout-reports` |
| No control output unknown after reset | none | none, on the RTL and the synthesized and routed netlists | release-1, `make x-check x-check-netlist` |

## Sign-off of release-1

The whole sign-off of release-1 was stopped by the end of the session before its last checks had finished (see runs/, Whole sign-off, release-1). Of the checks that finished, these passed: design, size, structure, bench, crossings, coverage, grid, rtl, equiv, placement, macros, power, parasitics, corners, LVS and gatesim. These failed, and each stands in `signoff/pending` with its figure and cause:

| Check | Figure | Cause, and what is done since |
|---|---|---|
| slack, setup `func` at SS | -121.1 ps, 337 endpoints | `l1req_ready` into the L1 output register's clock gate enables, and the repair that stalled behind them. Enable trees (404775d) took a rerun from the same placement to -74.5 ps; the enable itself needs an RTL change. |
| slack, hold in both modes | -8.3 ps at worst, 2 to 8 endpoints | Input ports into request_port's skid registers behind a late clock gate branch |
| electrical, port buffers | 17 ports | `scan_out` gates drove their ports directly (buffered since, 8389973); `req_valid`'s buffer was merged away by repair |
| routing, rules | error | V9 left without vias in the seven-layer LEF (dropped since, 311afb5) |
| ir | VDD 3.34%, VSS 3.04% | Limit 3%; worst at the status table in the centre gap |

Not finished when the run was stopped: drc, mutants, clocks, sdc, constrained, exceptions, goals, levels, faults and record.


## Using the repository

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the lock, the design description, the bench, coverage and mutants, then the four-state reset check on the RTL, synthesis, the same check on the synthesized netlist, the flow through detailed placement with the floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off of the constraints on the placed design. It prints one line per check and ends with a count of passed and failed checks.

`make signoff` rebuilds the level from a clean checkout to GDS, runs the project's own scripts (layout reports, scan chain report and shift simulation, four-state checks) and then the whole sign-off, `signoff run signoff/srlu.toml`. On this machine the build to GDS takes about 15 minutes on 8 threads, and the sign-off with `SIGNOFF_CORES=4`, which stays within 48 GB, more than three hours (release-1's sign-off was stopped after about 2 hours 55 minutes, with 166 of 198 DRC windows done).

| Command | What it does |
|---|---|
| `make bench` | The bench's runs in Verilator |
| `make model` | The protocol models in Murphi (outside CI; needs Debian's `rumur`) |
| `make tech` | The seven-layer technology files under `build/tech/` |
| `make synth` | Synthesis into `build/synth/` |
| `make layout-ci` | The flow through placement, with its checks and the picture |
| `make layout-final` | The flow to the routed database, DEF, netlist and GDS |
| `make layout-reports` | Clock report, grid tracks, floorplan and utilization, SLVT share and picture of the final layout |
| `make scan-chains`, `make scan-shift` | The chain report and the shift simulation through every chain of the final netlist |
| `make x-check`, `make x-check-netlist` | The four-state reset check on the RTL and on the synthesized netlist |
| `make equivalence` | The synthesized or placed netlist proved equal to the RTL |
| `make signoff` | Every result from a clean checkout, then the whole sign-off |

`build/` holds every result and is never committed. Stages rerun when the contents of their inputs change, not their dates.

## Tools

The project needs the installed `signoff` command (sign-off is `signoff run signoff/srlu.toml`, and only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD, KLayout and Tcl. The synthesis, place-and-route, simulation and equivalence tools that the team uses, their versions and the step that each runs are in `tools/README.rst`.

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
